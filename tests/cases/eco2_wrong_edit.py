#!/usr/bin/env python3
"""ECO 2 edits in cells, right or wrong"""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))

from eco2_reference import (ACK, ADDRESS, COUNTER, REQUEST_SEEN, RESET, WRITE, Netlist, changed_bits,  # noqa: E402
                            flop_name, operand)

# The flaws: none, the term of counter 0 on bit 1 in place of bit 0, or the term without the reset condition
FLAWS = ("none", "wrong-bit", "no-reset")
PREFIX = "eco2_case"


class Cells:
    """New cells and nets appended to the netlist."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.lines = []
        self.count = 0
        self.inverted = {}

    def add(self, cell, inputs):
        name = f"{PREFIX}_{self.count}"
        self.count += 1
        net = f"{name}_y"
        pins = ", ".join(f".{pin}({operand(value)})" for pin, value in zip("ABCD", inputs))
        self.lines += [f"  wire {net};", f"  {cell}_ASAP7_75t_R {name} ({pins}, .Y({net}));"]
        return net

    def literal(self, name, inverted=False):
        net, complement = self.netlist.value(name)
        if complement == inverted:
            return net
        if net not in self.inverted:
            self.inverted[net] = self.add("INVx1", [net])
        return self.inverted[net]


def edit(netlist, flaw):
    cells = Cells(netlist)

    # Write strobe, with or without the reset
    strobe = [cells.literal(REQUEST_SEEN), cells.literal(ACK, inverted=True), cells.literal(WRITE)]
    if flaw != "no-reset":
        strobe.insert(0, cells.literal(RESET))
    write = cells.add("AND4x1" if len(strobe) == 4 else "AND3x1", strobe)

    # Terms of the eight flops
    nets = {}
    for counter, bit, (operator, names) in changed_bits():
        address = counter + 2
        bits = [cells.literal(ADDRESS[index], inverted=not (address >> index) & 1) for index in range(6)]
        match = cells.add("AND2x2", [cells.add("AND3x1", bits[:3]), cells.add("AND3x1", bits[3:])])
        events = [cells.literal(name) for name in names]
        event = events[0] if not operator else cells.add("XOR2xp5" if operator == "^" else "AND2x2", events)
        term = cells.add("AND3x1", [write, match, event])

        # Place the term on its flop, or counter 0's on the flop of bit 1
        flop = flop_name(counter, bit)
        if flaw == "wrong-bit" and flop == flop_name(0, 0):
            flop = f"{COUNTER}[1]"
        released = netlist.pin(flop, "D")
        nets[(flop, "D")] = cells.add("OR2x2", [released, term])
        print(f"eco2_wrong_edit: {flop} D {released} or the term of counter {counter} bit {bit}", flush=True)

    return netlist.rewire(nets, [f"  // ECO 2 cells, flaw {flaw}"] + cells.lines + [""])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("released", help="release 1.5's final netlist of the size")
    parser.add_argument("output")
    parser.add_argument("--flaw", choices=FLAWS, required=True)
    arguments = parser.parse_args()

    netlist = Netlist(arguments.released)
    text = edit(netlist, arguments.flaw)
    with open(arguments.output, "w", encoding="utf-8") as handle:
        handle.write(text)
    print(f"eco2_wrong_edit: wrote {arguments.output} with flaw {arguments.flaw}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"error: {error}", file=sys.stderr)
        sys.exit(2)
