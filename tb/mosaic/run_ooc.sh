#!/bin/bash
# ============================================================================
# run_ooc.sh : mosaic synthesis and out-of-context timing
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/../.."
export TMPDIR=/tmp

output=${1:-build/mosaic/ooc}
frequency=${FREQUENCY:-120}
seeds=${SEEDS:-"1 2"}
mkdir -p "$output"

# ---------------------------------------------------------------- synthesis
yosys -q -l "$output/yosys.log" -p "
  read_slang rtl/common/tw_pkg.sv rtl/mosaic/tw_mosaic_line_out.sv rtl/mosaic/tw_mosaic.sv --top tw_mosaic
  synth_ecp5 -top tw_mosaic -json $output/tw_mosaic.json
  tee -o $output/utilization.txt stat"

# ---------------------------------------------------------------- place and route, seeds side by side
for seed in $seeds; do
  nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json "$output/tw_mosaic.json" \
    --out-of-context --placer static --freq "$frequency" --seed "$seed" \
    --report "$output/report_$seed.json" --log "$output/nextpnr_$seed.log" --quiet &
done
wait

# ---------------------------------------------------------------- figures
for seed in $seeds; do
  grep -E "Max frequency for clock" "$output/nextpnr_$seed.log" | tail -1 | sed "s/^/seed $seed: /"
done
grep -E "TRELLIS_COMB|TRELLIS_FF|DP16KD|TRELLIS_RAMW|MULT18X18D" "$output/nextpnr_${seeds%% *}.log" | head -8
