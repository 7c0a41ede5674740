#!/bin/sh
# ============================================================================
# link_ooc.sh : out-of-context synthesis and timing of the link core
# ============================================================================

set -e

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
OUT=${1:-$ROOT/build/link/ooc}
SEED=${2:-1}
PLACER=${PLACER:-static}
mkdir -p "$OUT"
export TMPDIR=/tmp

# ---------------------------------------------------------------- synthesis
yosys -q -l "$OUT/yosys.log" -p "
  read_slang $ROOT/rtl/common/tw_pkg.sv $ROOT/rtl/common/tw_sync.sv \
             $ROOT/rtl/common/tw_async_fifo.sv $ROOT/rtl/link/tw_link_crc.sv \
             $ROOT/rtl/link/tw_link_train.sv $ROOT/rtl/link/tw_link_framer.sv \
             $ROOT/rtl/link/tw_link_reader.sv $ROOT/rtl/link/tw_link_core.sv \
             --top tw_link_core
  synth_ecp5 -top tw_link_core -json $OUT/tw_link_core.json
  tee -o $OUT/utilization.txt stat"

# ---------------------------------------------------------------- clocks
# Each clock is held to a third above its own frequency (150 and 90 MHz). An
# LPF would need every port placed, which a unit timed alone does not have.
cat > "$OUT/clocks.py" <<CLOCKS
ctx.addClock("link_clock", 200)
ctx.addClock("dp_clock", 120)
CLOCKS

# ---------------------------------------------------------------- place and route
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json "$OUT/tw_link_core.json" \
  --out-of-context --placer "$PLACER" --seed "$SEED" --pre-pack "$OUT/clocks.py" \
  --report "$OUT/report.json" --log "$OUT/nextpnr.log" -q
