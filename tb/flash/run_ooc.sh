#!/bin/bash
# ============================================================================
# run_ooc.sh : flash controller synthesized and timed out of context
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/../.."
export TMPDIR=/tmp

output=${1:-build/flash/ooc}
frequency=${FREQUENCY:-120}
seed=${SEED:-1}
mkdir -p "$output"

yosys -q -l "$output/yosys.log" -p "
  read_slang rtl/flash/tw_flash_spi.sv rtl/flash/tw_flash.sv --top tw_flash
  synth_ecp5 -abc9 -top tw_flash -json $output/tw_flash.json
  tee -o $output/utilization.txt stat"

nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json "$output/tw_flash.json" \
  --out-of-context --placer static --freq "$frequency" --seed "$seed" \
  --report "$output/report.json" --log "$output/nextpnr.log" --quiet || true

final=$(grep "Max frequency for clock" "$output/nextpnr.log" 2>/dev/null | tail -n 1 || true)
echo "$final"
[[ "$final" == *"(PASS at"* ]]
