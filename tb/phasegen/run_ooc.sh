#!/bin/bash
# ============================================================================
# run_ooc.sh : phase generator synthesis and out-of-context timing
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/../.."
export TMPDIR=/tmp

output=${1:-build/phasegen/ooc}
frequency=${FREQUENCY:-90}
seeds=${SEEDS:-"1 2"}
mkdir -p "$output"

# ---------------------------------------------------------------- synthesis
yosys -q -l "$output/yosys.log" -p "
  read_slang rtl/phasegen/tw_phasegen.sv rtl/phasegen/tw_phasegen_rate.sv rtl/phasegen/tw_phasegen_chain.sv --top tw_phasegen
  synth_ecp5 -abc9 -top tw_phasegen -json $output/tw_phasegen.json
  tee -o $output/utilization.txt stat"

# ---------------------------------------------------------------- place and route, seeds side by side
for seed in $seeds; do
  nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json "$output/tw_phasegen.json" \
    --out-of-context --placer static --freq "$frequency" --seed "$seed" \
    --report "$output/report_$seed.json" --log "$output/nextpnr_$seed.log" --quiet &
done
wait
