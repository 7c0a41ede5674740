#!/bin/sh
# ============================================================================
# sram_ooc.sh : SRAM controller and corner turn timed alone
# ============================================================================

set -e


ROOT=$(cd "$(dirname "$0")/../.." && pwd)
OUT=${1:-$ROOT/build/sram/ooc}
SEED=${2:-1}
mkdir -p "$OUT"
export TMPDIR=/tmp

# ---------------------------------------------------------------- clocks
# The sram and capture clocks are held to 200 MHz and dp to 120 MHz, each a
# third above its own clock.
cat > "$OUT/clocks.py" <<PY
for name, frequency in (("dp_clock", 120), ("sram_clock", 200), ("capture_clock", 200), ("clock", 120)):
    if name in ctx.nets:
        ctx.addClock(name, frequency)
PY

# ---------------------------------------------------------------- synthesis
# The pin registers carry syn_useioff, which nextpnr can only honour next to
# a placed pin, so the attribute is taken off for the unit alone. The clock
# forwarder and the DQ buffers need pins too and are deleted, which leaves
# the pin registers on the port nets.
# The synthesis steps are those of flow/synth.sh.
PRIMITIVES=$(yosys-config --datdir)/ecp5/cells_bb.v

yosys -q -l "$OUT/controller_yosys.log" -p "
  read_slang -v $PRIMITIVES -v $ROOT/rtl/top/tw_ecp5_cells.v $ROOT/rtl/common/tw_sync.sv $ROOT/rtl/common/tw_async_fifo.sv \
             $ROOT/rtl/sram/tw_sram_head.sv $ROOT/rtl/sram/tw_sram_controller.sv \
             --top tw_sram_controller
  proc
  setattr -set keep 1 a:keep %ci1 c:* %i
  synth_ecp5 -abc9 -nowidelut -cmp2softlogic -top tw_sram_controller -run begin:map_gates
  techmap -map +/techmap.v -map $ROOT/flow/ccu2c_map.v
  synth_ecp5 -abc9 -nowidelut -cmp2softlogic -top tw_sram_controller -run map_gates:
  delete t:ODDRX1F t:TRELLIS_IO t:DELAYG
  setattr -unset syn_useioff
  setattr -unset syn_useioff w:*
  write_json $OUT/controller.json
  tee -o $OUT/controller_utilization.txt stat"

yosys -q -l "$OUT/corner_yosys.log" -p "
  read_slang -v $PRIMITIVES $ROOT/rtl/common/tw_pkg.sv $ROOT/rtl/sram/tw_corner_turn.sv --top tw_corner_turn
  proc
  setattr -set keep 1 a:keep %ci1 c:* %i
  synth_ecp5 -abc9 -nowidelut -cmp2softlogic -top tw_corner_turn -run begin:map_gates
  techmap -map +/techmap.v -map $ROOT/flow/ccu2c_map.v
  synth_ecp5 -abc9 -nowidelut -cmp2softlogic -top tw_corner_turn -run map_gates:
  write_json $OUT/corner.json
  tee -o $OUT/corner_utilization.txt stat"

# ---------------------------------------------------------------- place and route
# A unit that misses its clock still lets the other one run, and the script
# then fails at the end.
status=0
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json "$OUT/controller.json" \
  --out-of-context --placer static --seed "$SEED" --pre-pack "$OUT/clocks.py" \
  --report "$OUT/controller_report.json" --log "$OUT/controller_nextpnr.log" || status=1

nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json "$OUT/corner.json" \
  --out-of-context --placer static --seed "$SEED" --pre-pack "$OUT/clocks.py" \
  --report "$OUT/corner_report.json" --log "$OUT/corner_nextpnr.log" || status=1

grep -E "Max frequency|Max delay" "$OUT/controller_nextpnr.log" "$OUT/corner_nextpnr.log"
exit $status
