# ============================================================================
# floorplan.py : nextpnr hook confining units to regions
# ============================================================================
# The mode comes from FLOORPLAN. The flow uses rows: each chain's multipliers
# and block RAMs stay on the side of the die where its link and SRAM pins
# are, the compressor's on multiplier rows 34 and 58 and the focuser's on
# rows 10 and 34. Fabric cells stay free, because the placers do not
# legalize region constraints on them at this fill (runs/pnr.md, attempts 5
# and 7). The bands, plain, blocks and inner modes are the earlier attempts.

import os

# FLOORPLAN=bands confines whole units: each chain's compressor and focuser
# to its own half above y 62, and the units with no multiplier below y 60.
REGIONS = {
    "chain_a_dsp":   (1, 1, 63, 62),
    "chain_b_dsp":   (64, 1, 125, 62),
    "chain_a_plain": (1, 60, 63, 94),
    "chain_b_plain": (64, 60, 125, 94),
}

UNITS = {
    "u_chain_a.compressor.": "chain_a_dsp",
    "u_chain_a.focuser.":    "chain_a_dsp",
    "u_chain_b.compressor.": "chain_b_dsp",
    "u_chain_b.focuser.":    "chain_b_dsp",
    "u_chain_a.mosaic.":     "chain_a_plain",
    "u_chain_a.timing.":     "chain_a_plain",
    "u_chain_a.events.":     "chain_a_plain",
    "u_chain_b.mosaic.":     "chain_b_plain",
    "u_chain_b.timing.":     "chain_b_plain",
    "u_chain_b.events.":     "chain_b_plain",
}

# FLOORPLAN=plain confines only the units with no multiplier
if os.environ.get("FLOORPLAN") == "plain":
    UNITS = {prefix: region for prefix, region in UNITS.items() if region.endswith("_plain")}

# FLOORPLAN=blocks puts each chain's multipliers and block RAMs on its own
# side of the die, where its link and SRAM pins are. The fabric stays free,
# so the placer legalizes it as usual and pulls it towards its blocks.
BLOCK_TYPES = ("MULT18X18D", "DP16KD")
blocks = os.environ.get("FLOORPLAN") in ("blocks", "rows", "inner")
if blocks:
    REGIONS = {"chain_a_side": (1, 1, 63, 94), "chain_b_side": (64, 1, 126, 94)}
    UNITS = {
        "u_chain_a.":           "chain_a_side",
        "u_phasegen.chains[0]": "chain_a_side",
        "u_chain_b.":           "chain_b_side",
        "u_phasegen.chains[1]": "chain_b_side",
    }

# FLOORPLAN=rows also splits the multiplier rows of a side between the two
# big units. The compressor takes rows 34 and 58 with the block RAM rows
# below, the focuser rows 10 and 34 with the block RAM row at 22.
if os.environ.get("FLOORPLAN") in ("rows", "inner"):
    REGIONS.update({
        "chain_a_compressor": (1, 30, 63, 94),  "chain_b_compressor": (64, 30, 126, 94),
        "chain_a_focuser":    (1, 1, 63, 40),   "chain_b_focuser":    (64, 1, 126, 40),
    })
    UNITS = {
        "u_chain_a.compressor.": "chain_a_compressor",
        "u_chain_b.compressor.": "chain_b_compressor",
        "u_chain_a.focuser.":    "chain_a_focuser",
        "u_chain_b.focuser.":    "chain_b_focuser",
        **UNITS,
    }

# FLOORPLAN=inner also keeps the compressors' blocks off the four multiplier
# and block RAM columns next to each die edge, where the SRAM and link I/O
# already load the routing.
if os.environ.get("FLOORPLAN") == "inner":
    REGIONS["chain_a_compressor"] = (13, 30, 63, 94)
    REGIONS["chain_b_compressor"] = (64, 30, 110, 94)

for region, (x0, y0, x1, y1) in REGIONS.items():
    ctx.createRectangularRegion(region, x0, y0, x1, y1)

counts = {region: 0 for region in REGIONS}
for name, cell in ctx.cells:
    if cell.bel is not None or (blocks and str(cell.type) not in BLOCK_TYPES):
        continue
    for prefix, region in UNITS.items():
        if name.startswith(prefix):
            ctx.constrainCellToRegion(name, region)
            counts[region] += 1
            break

print("floorplan: " + ", ".join(f"{region} {count}" for region, count in counts.items()))
