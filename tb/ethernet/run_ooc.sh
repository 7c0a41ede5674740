#!/bin/sh
# ============================================================================
# run_ooc.sh : Ethernet core placed and routed out of context
# ============================================================================
# usage: tb/ethernet/run_ooc.sh [OUTPUT_PREFIX] [SEED...]
set -e
cd "$(dirname "$0")/../.."

out=${1:-build/ethernet/ooc}
shift || true
seeds=${*:-1}
mkdir -p "$(dirname "$out")"

# The RGMII I/O cells need pins, so the core is timed without them
sources=$(grep -v 'tw_eth_rgmii\|tw_ethernet.sv' rtl/ethernet/files.f | tr '\n' ' ')
TMPDIR=/tmp yosys -q -l "$out.yosys.log" -p "read_slang $sources --top tw_eth_core; \
  synth_ecp5 -top tw_eth_core -json $out.json; tee -q -o $out.stat.txt stat"

for seed in $seeds; do
  nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json "$out.json" \
    --out-of-context --placer static --pre-pack tb/ethernet/ooc_clocks.py \
    --seed "$seed" --report "$out.seed$seed.json" --log "$out.seed$seed.log" > /dev/null 2>&1 \
    || { echo "seed $seed: nextpnr failed, see $out.seed$seed.log"; grep "Max frequency" "$out.seed$seed.log" | tail -3; exit 1; }
  echo "seed $seed"
  grep "Max frequency" "$out.seed$seed.log" | tail -3
done
