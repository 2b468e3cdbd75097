#!/usr/bin/env python3
"""SLVT share of a netlist"""

import argparse
import re
import sys
from collections import Counter

from netlist_cells import NetlistError, main_guard, read_cells

FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--limit", type=float, default=28.0, help="largest SLVT share in percent")
    arguments = parser.parse_args()

    print(f"vt_share: reading {arguments.netlist}")
    cells = read_cells(arguments.netlist)

    # Count standard cells by flavour
    # Macros have no threshold flavour, and fill, decap and tap cells carry no logic, so all three are left out.
    flavours = Counter()
    macros = 0
    physical = 0
    for cell, number in cells.items():
        match = FLAVOUR.search(cell)
        if PHYSICAL.match(cell):
            physical += number
        elif match:
            flavours[NAMES[match.group(1)]] += number
        else:
            macros += number
    total = sum(flavours.values())
    if total == 0:
        raise NetlistError(f"{arguments.netlist}: no standard cells")

    for name in ("LVT", "RVT", "SLVT", "SRAM"):
        print(f"{name:5s} {flavours[name]:8d}  {100.0 * flavours[name] / total:6.2f}%")
    print(f"macros {macros}, fill, decap and tap cells {physical} (not counted)")

    share = 100.0 * flavours["SLVT"] / total
    if share > arguments.limit:
        print(f"FAIL: SLVT share {share:.2f}% is above {arguments.limit:.2f}%")
        return 1
    print(f"PASS: SLVT share {share:.2f}% is within {arguments.limit:.2f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main_guard(main))
