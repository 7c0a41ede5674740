#!/bin/bash
# ============================================================================
# synth.sh : whole-design synthesis for the LFE5U-85F
# ============================================================================
set -euo pipefail

out=build/synth
mkdir -p $out
primitives=$(yosys-config --datdir)/ecp5/cells_bb.v

yosys -q -l $out/yosys.log -p "
  read_slang -v $primitives -f rtl/files.f --top tw_top
  synth_ecp5 -abc9 -top tw_top -json $out/tw_top.json
  tee -q -o $out/utilization.txt stat
"
