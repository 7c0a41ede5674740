# ============================================================================
# placement_dump.py : nextpnr hook writing every placed cell's bel
# ============================================================================
# Runs before routing, so a run that fails to route or misses timing still
# leaves its placement. The output path comes from PLACEMENT_DUMP.

import os

with open(os.environ["PLACEMENT_DUMP"], "w") as dump:
    for name, cell in ctx.cells:
        if cell.bel is not None:
            dump.write("%s %s %s\n" % (cell.bel, cell.type, name))
