#!/usr/bin/env python3
# ============================================================================
# unit_area.py : cells of each unit in a synthesized netlist
# ============================================================================
"""Count LUT4, FF, CCU2C, LUT RAM, EBR, multiplier and PFUMX cells per unit
instance of a yosys JSON netlist of tw_top.

usage: unit_area.py NETLIST.json
"""

import json, sys, collections
net = json.load(open(sys.argv[1]))
top = net["modules"]["tw_top"]
units = {
 "chain A link": "u_chain_a.link.", "chain B link": "u_chain_b.link.",
 "chain A compressor": "u_chain_a.compressor.", "chain B compressor": "u_chain_b.compressor.",
 "chain A corner turn": "u_chain_a.corner_turn.", "chain B corner turn": "u_chain_b.corner_turn.",
 "chain A sram ctrl": "u_chain_a.sram.", "chain B sram ctrl": "u_chain_b.sram.",
 "chain A focuser": "u_chain_a.focuser.", "chain B focuser": "u_chain_b.focuser.",
 "chain A doppler": "u_chain_a.doppler.", "chain B doppler": "u_chain_b.doppler.",
 "chain A mosaic": "u_chain_a.mosaic.", "chain B mosaic": "u_chain_b.mosaic.",
 "chain A burst timing": "u_chain_a.timing.", "chain B burst timing": "u_chain_b.timing.",
 "chain A events": "u_chain_a.events.", "chain B events": "u_chain_b.events.",
 "chain A echo complete": "u_chain_a.complete.", "chain B echo complete": "u_chain_b.complete.",
 "phasegen": "u_phasegen.", "control": "u_control.", "ethernet": "u_ethernet.", "clocks": "u_clocks.",
}
kinds = ["LUT4", "TRELLIS_FF", "CCU2C", "TRELLIS_DPR16X4", "DP16KD", "MULT18X18D", "PFUMX"]
count = collections.defaultdict(collections.Counter)
def owner(name, cell):
    candidates = [name, cell["attributes"].get("hdlname", ""), cell["attributes"].get("scopename", "")]
    for c in candidates:
        c = c.lstrip("\\").replace(" ", ".")
        for unit, prefix in units.items():
            if c.startswith(prefix) or ("." + prefix) in c:
                return unit
    src = cell["attributes"].get("src", "")
    return "(unknown)" if not src else "(src) " + src.split(":")[0].split("|")[0]
for name, cell in top["cells"].items():
    if cell["type"] in kinds:
        count[owner(name, cell)][cell["type"]] += 1
print("%-28s" % "unit" + "".join("%10s" % k[:10] for k in kinds))
for unit in sorted(count):
    print("%-28s" % unit[:28] + "".join("%10d" % count[unit][k] for k in kinds))
