#!/usr/bin/env python3
"""ECO 2 wiring joined into the edited DEF"""

import argparse
import re
import sys


def net_blocks(lines):
    """Start and end line of every net in the NETS section"""
    blocks = {}
    inside = False
    name = None
    for index, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] == "NETS" and len(words) > 1 and words[1].isdigit():
            inside = True
            continue
        if words[:2] == ["END", "NETS"]:
            break
        if not inside:
            continue
        if words[0] == "-":
            name = words[1]
            blocks[name] = [index, index]
        if name is not None:
            blocks[name][1] = index
    return blocks


def routing(lines, block):
    """The routing of a net, from ROUTED to the closing semicolon, as one string, and the rest of the net"""
    text = "\n".join(lines[block[0]:block[1] + 1])
    match = re.search(r"\+ ROUTED (.*?)\s*;\s*$", text, re.S)
    if not match:
        return None, text.rstrip().rstrip(";").rstrip()
    return match.group(1).strip(), text[:match.start()].rstrip()


def cover_removed(wiring, join, name):
    """The tap's wiring without the wire that the router lays over the joined segment, which the old wiring holds

    A straight piece on the segment's layer and track keeps only its part beyond the segment's ends, so that it
    continues the old wire instead of lying on it."""
    layer, x1, y1, x2, y2 = join
    horizontal = x2 - x1 >= y2 - y1
    half = (y2 - y1) // 2 if horizontal else (x2 - x1) // 2
    track = (y1 + y2) // 2 if horizontal else (x1 + x2) // 2
    start, end = (x1 + half, x2 - half) if horizontal else (y1 + half, y2 - half)
    kept = []
    changed = 0
    for piece in re.split(r"\s+NEW\s+", wiring):
        words = piece.split()
        points = re.findall(r"\( (\S+) (\S+) \)", piece)
        if not (words and words[0] == layer and len(points) == 2 and not re.search(r"\bVIA\w*|RECT|MASK", piece)):
            kept.append(piece)
            continue
        (ax, ay), (bx, by) = points
        bx = ax if bx == "*" else bx
        by = ay if by == "*" else by
        ax, ay, bx, by = int(ax), int(ay), int(bx), int(by)
        on_track = (ay == by == track) if horizontal else (ax == bx == track)
        if not on_track:
            kept.append(piece)
            continue
        low, high = sorted((ax, bx) if horizontal else (ay, by))
        if high <= start or low >= end:
            kept.append(piece)
            continue
        changed += 1
        for part_low, part_high in ((low, start), (end, high)):
            if part_high > part_low:
                if horizontal:
                    kept.append(f"{layer} ( {part_low} {track} ) ( {part_high} * )")
                else:
                    kept.append(f"{layer} ( {track} {part_low} ) ( * {part_high} )")
    print(f"eco2_splice: net {name}: {changed} pieces over the joined segment cut back to its ends", flush=True)
    return "\n      NEW ".join(kept)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--edited", required=True, help="DEF of the edit, whose changed nets are unrouted")
    parser.add_argument("--routed", required=True, help="DEF of the routing step")
    parser.add_argument("--nets", required=True, help="nets that the edit names, one a line")
    parser.add_argument("--taps", required=True, help="taps file of the edit")
    parser.add_argument("--joins", required=True, help="segment of each kept net that its tap is routed to")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    def def_name(name):
        return name.replace("[", "\\[").replace("]", "\\]")

    named = [def_name(line.strip()) for line in open(arguments.nets) if line.strip()]
    kept = [def_name(line.split()[0]) for line in open(arguments.taps) if line.strip() and not line.startswith("#")]
    print(f"eco2_splice: {len(named)} nets named, {len(kept)} of them kept and joined by taps", flush=True)

    joins = {}
    for line in open(arguments.joins):
        words = line.split()
        if words and not words[0].startswith("#"):
            joins[def_name(words[0])] = (words[1], *map(int, words[2:6]))

    edited = open(arguments.edited).read().split("\n")
    routed = open(arguments.routed).read().split("\n")
    edited_blocks = net_blocks(edited)
    routed_blocks = net_blocks(routed)

    replacement = {}
    for name in named:
        if name not in edited_blocks:
            print(f"eco2_splice: FAIL, net {name} is not in {arguments.edited}")
            return 1
        old, head = routing(edited, edited_blocks[name])
        if name in kept:
            tap = f"eco2_tap_{name}"
            if tap not in routed_blocks:
                print(f"eco2_splice: FAIL, no tap net {tap} in {arguments.routed}")
                return 1
            new, _ = routing(routed, routed_blocks[tap])
            if old is None or new is None:
                print(f"eco2_splice: FAIL, net {name} or its tap has no routing")
                return 1
            new = cover_removed(new, joins[name], name)
            wiring = f"{old}\n      NEW {new}" if new else old
        else:
            if name not in routed_blocks:
                print(f"eco2_splice: FAIL, net {name} is not in {arguments.routed}")
                return 1
            if old is not None:
                print(f"eco2_splice: FAIL, net {name} should have been unrouted in {arguments.edited}")
                return 1
            wiring, _ = routing(routed, routed_blocks[name])
        replacement[name] = head + (f"\n      + ROUTED {wiring} ;" if wiring else " ;")

    # Write the edited DEF with the new wiring, from the last net up so that earlier line numbers hold
    for name in sorted(replacement, key=lambda item: edited_blocks[item][0], reverse=True):
        start, end = edited_blocks[name]
        edited[start:end + 1] = replacement[name].split("\n")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(edited))
    print(f"eco2_splice: wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
