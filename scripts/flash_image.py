#!/usr/bin/env python3
# ============================================================================
# flash_image.py : check the two-image flash file, cut the primary slot
# ============================================================================
"""Check the flash file that ecpmulti assembled against the flash layout of
the specification and write the primary slot, which the host programs in an
update. Any layout fault fails the run."""

import argparse
import os
import re
import subprocess
import sys
import tempfile

FLASH_BYTES  = 16 * 1024 * 1024
SECTOR       = 0x10000
PAGE         = 0x100
GOLDEN       = 0x000000
PRIMARY      = 0x400000
SLOT_BYTES   = 0x400000
HEADER       = PAGE
PREAMBLE     = bytes([0xFF, 0xFF, 0xBD, 0xB3])


def check_slot(data, start, name, faults):
    """Erased padding page, preamble in the header page, image inside the slot."""
    slot = data[start:start + SLOT_BYTES]
    if len(slot) <= HEADER:
        faults.append(f"{name} slot at {start:06X} holds no image")
        return 0
    if slot[:HEADER] != b"\xFF" * HEADER:
        faults.append(f"{name} slot at {start:06X}: first page is not erased padding")
    header = slot[HEADER:HEADER + PAGE]
    if header[:2] != b"\xFF\x00" or PREAMBLE not in header:
        faults.append(f"{name} slot at {start:06X}: no bitstream preamble in the header page")
    return len(slot.rstrip(b"\xFF"))


def boot_address(bitstream):
    """BOOTADDR of one bitstream in 64 KiB units, from ecpunpack, zero when unset."""
    with tempfile.TemporaryDirectory() as folder:
        bit, config = os.path.join(folder, "image.bit"), os.path.join(folder, "image.config")
        with open(bit, "wb") as handle:
            handle.write(bitstream)
        result = subprocess.run(["ecpunpack", bit, config], capture_output=True, text=True)
        if result.returncode != 0:
            raise RuntimeError("ecpunpack failed: " + result.stderr[-500:])
        with open(config) as handle:
            found = re.search(r"^word: BOOTADDR ([01]+)$", handle.read(), re.M)
    return int(found.group(1), 2) if found else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("flash", help="flash file written by ecpmulti")
    parser.add_argument("primary", help="primary slot file to write")
    options = parser.parse_args()

    with open(options.flash, "rb") as handle:
        data = handle.read()

    faults = []
    if len(data) > FLASH_BYTES:
        faults.append(f"flash file of {len(data):,} bytes exceeds the 128 Mbit flash")
    if len(data) <= PRIMARY + HEADER:
        faults.append(f"flash file of {len(data):,} bytes ends before the primary slot")
    if len(data) - PRIMARY > SLOT_BYTES:
        faults.append(f"primary image of {len(data) - PRIMARY:,} bytes exceeds its slot")

    golden = check_slot(data[:PRIMARY], GOLDEN, "golden", faults)
    primary = check_slot(data, PRIMARY, "primary", faults)

    # The update programs every page that is not all 0xFF
    slot = data[PRIMARY:PRIMARY + SLOT_BYTES]
    pages = sum(1 for at in range(0, len(slot), PAGE) if slot[at:at + PAGE].rstrip(b"\xFF"))

    print(f"flash file      {len(data):>10,} bytes of {FLASH_BYTES:,}")
    print(f"golden image    {golden:>10,} bytes from {GOLDEN:06X}, {-(-golden // SECTOR)} sectors")
    print(f"primary image   {primary:>10,} bytes from {PRIMARY:06X}, {-(-primary // SECTOR)} sectors, "
          f"{pages} pages to program")

    # The golden image must jump to the primary slot and the primary back to 0
    if not faults:
        golden_next = boot_address(data[GOLDEN + HEADER:PRIMARY].rstrip(b"\xFF"))
        primary_next = boot_address(data[PRIMARY + HEADER:])
        print(f"boot addresses  golden {golden_next << 16:06X}, primary {primary_next << 16:06X}")
        if golden_next << 16 != PRIMARY:
            faults.append(f"golden image boots {golden_next << 16:06X}, not the primary slot")
        if primary_next != 0:
            faults.append(f"primary image boots {primary_next << 16:06X}, not the golden slot")

    if faults:
        for fault in faults:
            print(f"FAIL {fault}")
        return 1

    with open(options.primary, "wb") as handle:
        handle.write(slot)
    print(f"primary slot written to {options.primary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
