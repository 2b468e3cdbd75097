#!/usr/bin/env python3
"""ECO 2 routes against the released layout"""

import argparse
import collections
import re
import sys


def read_def(path):
    """Sections of a DEF as {section: {name: [statements]}}, a statement being a routing element or a line"""
    sections = {}
    current = None
    name = None
    with open(path) as handle:
        text = handle.read()
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS") and len(words) > 1 and words[1].isdigit():
            current = sections.setdefault(words[0], {})
            continue
        if current is not None and words[:2] in (["END", "COMPONENTS"], ["END", "PINS"], ["END", "NETS"],
                                                 ["END", "SPECIALNETS"]):
            current = None
            continue
        if current is None:
            continue
        if words[0] == "-":
            name = words[1]
            current[name] = []
        current[name].append(line.strip())
    return sections


def elements(lines):
    """Connections and routing elements of a net"""
    text = " ".join(lines)
    head, _, routing = text.partition("+ ROUTED")
    connections = sorted(re.findall(r"\( (\S+ \S+) \)", head.split("+")[0]))
    pieces = [piece.strip().rstrip(";").strip() for piece in re.split(r"\bNEW\b", routing)] if routing else []
    return connections, [piece for piece in pieces if piece]


def piece_layers(piece):
    words = piece.split()
    found = {words[0]} if words else set()
    found |= set(re.findall(r"\b(VIA\w+)\b", piece))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="released DEF")
    parser.add_argument("--edited", required=True, help="edited DEF")
    parser.add_argument("--nets", required=True, help="file of the nets that the edit names, one a line")
    parser.add_argument("--layers", nargs="+", required=True, help="layers and vias that new wiring may use")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    print(f"eco2_routes: reading {arguments.base} and {arguments.edited}", flush=True)
    base = read_def(arguments.base)
    edited = read_def(arguments.edited)
    named = {line.strip().replace("[", "\\[").replace("]", "\\]") for line in open(arguments.nets) if line.strip()}
    allowed = set(arguments.layers)
    faults = []
    lines = []

    # Cells, pins and supply wiring stay as released
    for section in ("COMPONENTS", "PINS", "SPECIALNETS"):
        before = base.get(section, {})
        after = edited.get(section, {})
        changed = sorted(name for name in set(before) | set(after) if before.get(name) != after.get(name))
        lines.append(f"{section.lower()}: {len(after)}, {len(changed)} changed")
        if changed:
            faults.append(f"{section.lower()} changed, first {changed[0]}")

    # Nets: only the named ones change, and their changes stay on the allowed layers
    before = base.get("NETS", {})
    after = edited.get("NETS", {})
    changed = sorted(name for name in set(before) | set(after) if before.get(name) != after.get(name))
    unnamed = [name for name in changed if name not in named]
    unchanged = sorted(named - set(changed))
    lines.append(f"nets: {len(after)}, {len(changed)} changed, {len(unnamed)} of them not named by the edit")
    if unnamed:
        faults.append(f"{len(unnamed)} nets changed that the edit does not name, first {unnamed[0]}")
    if unchanged:
        lines.append(f"nets named but unchanged: {' '.join(unchanged)}")
    layer_use = collections.Counter()
    for name in changed:
        _, old = elements(before.get(name, []))
        _, new = elements(after.get(name, []))
        removed = collections.Counter(old) - collections.Counter(new)
        added = collections.Counter(new) - collections.Counter(old)
        for piece in list(removed) + list(added):
            layers = piece_layers(piece)
            layer_use.update(layers)
            held = layers - allowed
            if held:
                faults.append(f"net {name} changes wiring on {' '.join(sorted(held))}: {piece}")
        lines.append(f"net {name}: {sum(removed.values())} pieces removed, {sum(added.values())} added")
    lines.append("changed pieces by layer: " + ", ".join(f"{layer} {count}" for layer, count in sorted(layer_use.items())))

    lines.append("PASS" if not faults else f"FAIL, {len(faults)} faults")
    lines[len(lines) - 1:len(lines) - 1] = [f"fault: {fault}" for fault in faults[:50]]
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for line in lines:
        if not line.startswith("net "):
            print(f"eco2_routes: {line}")
    return 0 if not faults else 1


if __name__ == "__main__":
    sys.exit(main())
