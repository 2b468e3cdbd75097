#!/usr/bin/env python3
"""ECO 2 reference netlist"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^[ \t]*(\w+)[ \t]+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.M | re.S)
NET = r"(\\\S+\s|[\w$]+(?:\[\d+\])?)"
COUNTER = "u_register_port.u_register_file.counter"
COUNTERS = 7
REFERENCE_PREFIX = "eco2_reference"

# Registers that the term reads, by their names without the cell suffix
RESET = "u_rst_sync.sync_reset_n"
REQUEST_SEEN = "u_register_port.u_request_sync.data_out"
ACK = "u_register_port.ack_q"
WRITE = "u_register_port.write_q"
ADDRESS = [f"u_register_port.address_q[{bit}]" for bit in range(6)]
CORRECTED = ["u_datapath.corrected_q[0]", "u_datapath.corrected_q[1]"]


def clear_event(counter):
    return f"g_thread[{counter // 3}].u_thread.clear_event_q[{counter % 3}]"


def changed_bits():
    """Each changed flop as (counter, bit, increment), the increment as an operator and its registers."""
    bits = [(counter, 0, ("", [clear_event(counter)])) for counter in range(COUNTERS - 1)]
    bits.append((COUNTERS - 1, 0, ("^", CORRECTED)))
    bits.append((COUNTERS - 1, 1, ("&", CORRECTED)))
    return bits


def flop_name(counter, bit):
    return f"{COUNTER}[{32 * counter + bit}]"


class Netlist:
    """A flat netlist, its flops found by the register name before the cell suffix."""

    def __init__(self, path):
        with open(path, encoding="utf-8") as handle:
            self.text = handle.read()
        if len(re.findall(r"^\s*module\b", self.text, re.M)) != 1:
            raise ValueError(f"{path} is not a netlist of one module")
        self.instances = {}
        self.first_instance = None
        for match in INSTANCE.finditer(self.text):
            if match.group(1) == "module":
                continue
            if self.first_instance is None:
                self.first_instance = match.start()
            if not re.search(r"\.CLK\s*\(", match.group(3)):
                continue
            name = match.group(2).lstrip("\\").strip()
            self.instances.setdefault(name.split("$")[0], []).append(match)

    def register(self, name):
        matches = self.instances.get(name, [])
        if len(matches) != 1:
            raise ValueError(f"expected one register {name}, found {len(matches)}")
        return matches[0]

    def pin(self, name, pin):
        match = re.search(r"\." + pin + r"\s*\(\s*" + NET + r"\s*\)", self.register(name).group(3))
        if not match:
            raise ValueError(f"{name} has no pin {pin}")
        return match.group(1).strip()

    def value(self, name):
        """The register's value as a Verilog operand: its Q net, or the complement of its QN net."""
        pins = self.register(name).group(3)
        q = re.search(r"\.Q\s*\(\s*" + NET + r"\s*\)", pins)
        qn = re.search(r"\.QN\s*\(\s*" + NET + r"\s*\)", pins)
        if bool(q) == bool(qn):
            raise ValueError(f"{name} needs exactly one of Q and QN")
        return (operand(q.group(1)), False) if q else (operand(qn.group(1)), True)

    def rewire(self, pins, lines):
        """Return the text with each (register, pin) moved to a new net, and lines put before the first cell."""
        edits = []
        for (name, pin), net in pins.items():
            match = self.register(name)
            found = re.search(r"(\." + pin + r"\s*\(\s*)" + NET + r"(\s*\))", match.group(3))
            if not found:
                raise ValueError(f"{name} has no pin {pin}")
            edits.append((match.start(3) + found.start(2), match.start(3) + found.end(2), operand(net)))
        edits.append((self.first_instance, self.first_instance, "\n".join(lines) + "\n"))
        pieces = []
        last = 0
        for start, end, net in sorted(edits):
            pieces += [self.text[last:start], net]
            last = end
        pieces.append(self.text[last:])
        return "".join(pieces)


def operand(net):
    net = net.strip()
    return net + " " if net.startswith("\\") else net


def literal(netlist, name, inverted=False):
    net, complement = netlist.value(name)
    return ("~" if complement != inverted else "") + net


def write_condition(netlist, counter):
    # Reset released, a write strobe, and the counter's address
    address = counter + 2
    literals = [literal(netlist, RESET)]
    literals += [literal(netlist, REQUEST_SEEN), literal(netlist, ACK, inverted=True), literal(netlist, WRITE)]
    literals += [literal(netlist, ADDRESS[bit], inverted=not (address >> bit) & 1) for bit in range(6)]
    return " & ".join(literals)


def increment(netlist, operator, names):
    operands = [literal(netlist, name) for name in names]
    return operands[0] if not operator else "(" + f" {operator} ".join(operands) + ")"


def reference(netlist):
    nets = {}
    lines = ["  // ECO 2 write-and-event terms"]

    # Move each changed D pin to its released net ORed with the term
    for counter, bit, (operator, names) in changed_bits():
        flop = flop_name(counter, bit)
        released = operand(netlist.pin(flop, "D"))
        net = f"{REFERENCE_PREFIX}_d_{32 * counter + bit}"
        nets[(flop, "D")] = net
        lines.append(f"  wire {net};")
        lines.append(f"  assign {net} = {released} | ({write_condition(netlist, counter)} & "
                     f"{increment(netlist, operator, names)});")
        print(f"eco2_reference: {flop} D {released.strip()} or the term", flush=True)
    return netlist.rewire(nets, lines + [""])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("released", help="release 1.5's final netlist of the size")
    parser.add_argument("output")
    parser.add_argument("--changed", help="file for the names of the registers whose next state changes")
    arguments = parser.parse_args()

    netlist = Netlist(arguments.released)
    text = reference(netlist)
    with open(arguments.output, "w", encoding="utf-8") as handle:
        handle.write(text)
    print(f"eco2_reference: wrote {arguments.output}")

    # List the changed registers for the direct comparison
    if arguments.changed:
        with open(arguments.changed, "w", encoding="utf-8") as handle:
            handle.writelines(flop_name(counter, bit) + "\n" for counter, bit, _ in changed_bits())
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"error: {error}", file=sys.stderr)
        sys.exit(2)
