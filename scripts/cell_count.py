#!/usr/bin/env python3
"""Cell count of a netlist"""

import argparse
import json
import re
import sys

from netlist_cells import main_guard, read_cells

BUFFER = re.compile(r"^(BUF|HB)")
TIE = re.compile(r"^TIE(HI|LO)")
INVERTER = re.compile(r"^INV")
FLOP = re.compile(r"^(DFF|SDF)")
LATCH = re.compile(r"^(DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def classify(cells):
    counts = {"cells": 0, "buffers": 0, "ties": 0, "inverters": 0, "flops": 0,
              "latches": 0, "clock_gates": 0, "macros": 0, "physical": 0}
    for cell, number in cells.items():
        if PHYSICAL.match(cell):
            counts["physical"] += number
            continue
        counts["cells"] += number
        if not STANDARD_CELL.search(cell):
            counts["macros"] += number
        elif BUFFER.match(cell):
            counts["buffers"] += number
        elif TIE.match(cell):
            counts["ties"] += number
        elif INVERTER.match(cell):
            counts["inverters"] += number
        elif FLOP.match(cell):
            counts["flops"] += number
        elif LATCH.match(cell):
            counts["latches"] += number
        elif CLOCK_GATE.match(cell):
            counts["clock_gates"] += number
    counts["logic_cells"] = counts["cells"] - counts["buffers"] - counts["ties"]
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--json", help="also write the counts to this file")
    arguments = parser.parse_args()

    print(f"cell_count: reading {arguments.netlist}")
    counts = classify(read_cells(arguments.netlist))
    for key, value in counts.items():
        print(f"{key:12s} {value:8d}")
    if arguments.json:
        with open(arguments.json, "w", encoding="utf-8") as handle:
            json.dump(counts, handle, indent=1)
    return 0


if __name__ == "__main__":
    sys.exit(main_guard(main))
