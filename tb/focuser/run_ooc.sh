#!/bin/bash
# ============================================================================
# run_ooc.sh : focuser synthesis and out-of-context timing
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/../.."
export TMPDIR=/tmp

output=${1:-build/focuser/ooc}
frequency=${FREQUENCY:-120}
seeds=${SEEDS:-"1 2"}
mkdir -p "$output"

# ---------------------------------------------------------------- synthesis
# The ECP5 black boxes come first, because the multipliers instantiate MULT18X18D
primitives=$(yosys-config --datdir)/ecp5/cells_bb.v
yosys -q -l "$output/yosys.log" -p "
  read_slang -v $primitives -f rtl/focuser/files.f --top tw_azimuth_focuser
  synth_ecp5 -top tw_azimuth_focuser -json $output/tw_azimuth_focuser.json
  tee -o $output/utilization.txt stat"

# ---------------------------------------------------------------- packed counts
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json "$output/tw_azimuth_focuser.json" \
  --out-of-context --pack-only --log "$output/pack.log" --quiet

# ---------------------------------------------------------------- place and route, seeds side by side
for seed in $seeds; do
  nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json "$output/tw_azimuth_focuser.json" \
    --out-of-context --placer static --freq "$frequency" --seed "$seed" \
    --report "$output/report_$seed.json" --log "$output/nextpnr_$seed.log" --quiet &
done
wait

# ---------------------------------------------------------------- summary
grep -E "(TRELLIS_COMB|TRELLIS_FF|MULT18X18D|DP16KD):" "$output/pack.log"
for seed in $seeds; do
  grep -E "Max frequency for clock" "$output/nextpnr_$seed.log" | tail -1 | sed "s/^/seed $seed: /"
done
