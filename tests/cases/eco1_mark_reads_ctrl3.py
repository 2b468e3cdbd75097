#!/usr/bin/env python3
"""Wrong ECO edit: CTRL[3] read in place of CTRL[4]"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^[ \t]*(\w+)[ \t]+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.M | re.S)
OUTPUT_PIN = re.compile(r"\.(QN?)\s*\(\s*(\\\S+\s|[\w$]+)\s*\)")
ASSIGN = re.compile(r"^[ \t]*assign\b.*?;", re.M | re.S)


def find_flop(instances, pattern):
    matches = [instance for instance in instances if re.search(pattern, instance.group(2))]
    if len(matches) != 1:
        raise ValueError(f"expected one instance matching {pattern}, found {len(matches)}")
    instance = matches[0]
    pins = list(OUTPUT_PIN.finditer(instance.group(3)))
    if len(pins) != 1:
        raise ValueError(f"expected one Q or QN pin on {instance.group(2)}, found {len(pins)}")
    return instance, pins[0].group(1), pins[0].group(2).strip()


def net_pattern(net):
    if net.startswith("\\"):
        return re.compile(re.escape(net) + r"(?=\s)")
    return re.compile(r"(?<![\w$\\])" + re.escape(net) + r"(?![\w$\[])")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--from-flop", default=r"control\[4\]", help="flop whose readers are moved")
    parser.add_argument("--to-flop", default=r"control\[3\]", help="flop that they read instead")
    parser.add_argument("--readers", help="move only the readers whose instance name matches this")
    arguments = parser.parse_args()

    with open(arguments.netlist, encoding="utf-8") as handle:
        text = handle.read()
    instances = list(INSTANCE.finditer(text))

    # Find both flops and their output nets
    source, source_pin, source_net = find_flop(instances, arguments.from_flop)
    target, target_pin, target_net = find_flop(instances, arguments.to_flop)
    if source_pin != target_pin:
        raise ValueError(f"the flops drive {source_pin} and {target_pin}, so the swap would invert the field")
    print(f"eco1_mark_reads_ctrl3: {source.group(2).strip()} drives {source_net}, "
          f"{target.group(2).strip()} drives {target_net}")

    # Collect the spans that read the net
    spans = [(instance.start(3), instance.end(3), instance.group(2).strip()) for instance in instances
             if instance is not source and (not arguments.readers or re.search(arguments.readers, instance.group(2)))]
    if not arguments.readers:
        spans += [(assign.start(), assign.end(), "assign") for assign in ASSIGN.finditer(text)]

    # Move those readers to the other flop
    pattern = net_pattern(source_net)
    pieces = []
    last = 0
    moved = []
    for start, end, name in sorted(spans):
        piece, count = pattern.subn(target_net, text[start:end])
        if count:
            moved.append(name)
            pieces += [text[last:start], piece]
            last = end
    pieces.append(text[last:])
    if not moved:
        raise ValueError(f"no reader of {source_net} matched")
    for name in moved:
        print(f"eco1_mark_reads_ctrl3: {name} now reads {target_net}")

    with open(arguments.output, "w", encoding="utf-8") as handle:
        handle.write("".join(pieces))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"error: {error}", file=sys.stderr)
        sys.exit(2)
