# ============================================================================
# fanout_dump.py : nextpnr hook listing constant sinks and wide nets
# ============================================================================
# Runs after packing (--pre-place) and writes the sinks of the packer's
# constant nets by cell type and pin, then the nets with most sinks. The
# output path comes from FANOUT_DUMP. nextpnr stops once the list is written.

import collections
import os
import re

sinks = collections.Counter()
constants = collections.defaultdict(collections.Counter)
for name, cell in ctx.cells:
    for pin, port in cell.ports:
        if port.net is None or port.type != PortType.PORT_IN:
            continue
        net = str(port.net.name)
        sinks[net] += 1
        if net.startswith("$PACKER_"):
            constants[net][(str(cell.type), re.sub(r"\d+$", "#", str(pin)))] += 1

with open(os.environ["FANOUT_DUMP"], "w") as dump:
    for net, pins in sorted(constants.items()):
        dump.write(f"{net}: {sum(pins.values())} sinks\n")
        for (kind, pin), count in pins.most_common():
            dump.write(f"  {count:>6} {kind} {pin}\n")
    dump.write("\nwidest nets\n")
    for net, count in sinks.most_common(60):
        dump.write(f"  {count:>6} {net}\n")

os._exit(0)
