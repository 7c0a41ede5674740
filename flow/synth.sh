#!/bin/bash
# ============================================================================
# synth.sh : whole-design synthesis for the LFE5U-85F
# ============================================================================
set -euo pipefail

out=build/synth
mkdir -p $out
primitives=$(yosys-config --datdir)/ecp5/cells_bb.v

# Adders take flow/ccu2c_map.v ahead of the stock carry map. A register
# driving a wire marked keep is a deliberate copy and must not be merged.
# Logic is mapped to LUT4 only, because PFUMX pairs bind two LUTs to one
# slice and the packed design is the smaller and the easier to route without.
yosys -q -l $out/yosys.log -p "
  read_slang -v $primitives -f rtl/files.f --top tw_top
  proc
  setattr -set keep 1 a:keep %ci1 c:* %i
  synth_ecp5 -abc9 -nowidelut -cmp2softlogic -top tw_top -run begin:map_gates
  techmap -map +/techmap.v -map flow/ccu2c_map.v
  synth_ecp5 -abc9 -nowidelut -cmp2softlogic -top tw_top -run map_gates:
  write_json $out/tw_top_mapped.json
  tee -q -o $out/utilization.txt stat
"

# Chain ends that need no fabric connection would each cost the packer a CCU2C
${PYTHON:-/usr/bin/python3} flow/chain_ends.py $out/tw_top_mapped.json $out/tw_top_ends.json

# Constant inputs nextpnr would route from one driver across the die
${PYTHON:-/usr/bin/python3} flow/tie_offs.py $out/tw_top_ends.json $out/tw_top.json
