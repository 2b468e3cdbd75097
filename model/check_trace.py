#!/usr/bin/env python3
# Bench trace checker

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from lq_model import LoadQueueModel

DECIMAL_KEYS = {"n", "count", "edge"}

EVENT_KEYS = {
    "rst": {"clk", "rp"},
    "cr0": {"count"},
    "cr1": {"count"},
    "cl0": {"tag", "cause"},
    "cl1": {"tag", "cause"},
    "rrq": {"thread", "tag", "line", "offset", "size", "rob"},
    "rt0": {"n"},
    "rt1": {"n"},
    "fl0": {"pos"},
    "fl1": {"pos"},
    "al0": {"n", "tag0", "tag1"},
    "al1": {"n", "tag0", "tag1"},
    "wb0": {"thread", "tag", "line", "data", "ecc", "offset", "size", "rob", "snooped"},
    "wb1": {"thread", "tag", "line", "data", "ecc", "offset", "size", "rob", "snooped"},
    "wb2": {"thread", "tag", "line", "data", "ecc", "offset", "size", "rob", "snooped"},
    "st0": {"thread", "pos", "line", "chunk", "mask", "wide"},
    "st1": {"thread", "pos", "line", "chunk", "mask", "wide"},
    "sn": {"line", "local", "thread"},
    "rrs": {"thread", "tag", "data"},
    "level": {"rt0v", "rt0two", "rt1v", "rt1two", "cl0rdy", "cl1rdy", "rrqrdy"},
    "reg": {"write", "addr", "wdata", "rdata"},
    "ctrl": {"value"},
}

REQUIRED_KEYS = {name: keys - {"tag1"} for name, keys in EVENT_KEYS.items()}


class TraceError(Exception):
    pass


def parse_line(line, number):
    words = line.split()
    if len(words) < 3:
        raise TraceError(f"line {number}: too few words")
    try:
        edge = int(words[1])
    except ValueError:
        raise TraceError(f"line {number}: edge '{words[1]}' is not a number") from None
    name = words[2]
    if name not in EVENT_KEYS:
        raise TraceError(f"line {number}: unknown event '{name}'")
    fields = {}
    for word in words[3:]:
        key, separator, value = word.partition("=")
        if not separator or key not in EVENT_KEYS[name]:
            raise TraceError(f"line {number}: unexpected field '{word}' for {name}")
        try:
            fields[key] = int(value, 10 if key in DECIMAL_KEYS else 16)
        except ValueError:
            raise TraceError(f"line {number}: value '{value}' of {key} is not a number") from None
    missing = REQUIRED_KEYS[name] - fields.keys()
    if missing:
        raise TraceError(f"line {number}: {name} lacks " + ", ".join(sorted(missing)))
    return edge, name, fields


def read_trace(lines):
    edges = {}
    previous = 0
    for number, line in enumerate(lines, 1):
        if not line.startswith("TRACE"):
            continue
        edge, name, fields = parse_line(line, number)
        if edge < previous:
            raise TraceError(f"line {number}: edge {edge} after edge {previous}")
        previous = edge
        edges.setdefault(edge, []).append((name, fields))
    return edges


def check(lines, entries, limit):
    edges = read_trace(lines)
    if not edges:
        raise TraceError("the log holds no TRACE lines (was the run started with +trace?)")
    model = LoadQueueModel(entries)
    last = max(edges)
    transfers = 0
    reported = 0
    for edge in range(1, last + 1):
        events = edges.get(edge, [])
        transfers += sum(1 for name, _ in events if name not in ("level", "rst", "ctrl"))
        model.edge(edge, events)
        while reported < len(model.findings) and reported < limit:
            print(f"DISAGREE {model.findings[reported]}")
            reported += 1
        if edge % 10000 == 0:
            print(f"checked {edge} of {last} edges", flush=True)
    return model, last, transfers


def main():
    parser = argparse.ArgumentParser(description="Check a +trace bench log against the reference model.")
    parser.add_argument("log", help="bench log, or - for standard input")
    parser.add_argument("--entries", type=int, default=64, help="ENTRIES_PER_THREAD of the design (default 64)")
    parser.add_argument("--limit", type=int, default=50, help="disagreements to print (default 50)")
    arguments = parser.parse_args()

    if arguments.entries not in (64, 96, 128):
        print(f"TRACE CHECK FAIL: {arguments.entries} entries a thread is not a legal size")
        return 2
    try:
        if arguments.log == "-":
            lines = sys.stdin.read().splitlines()
        else:
            with open(arguments.log, encoding="utf-8", errors="replace") as handle:
                lines = handle.read().splitlines()
        model, last, transfers = check(lines, arguments.entries, arguments.limit)
    except (OSError, TraceError) as error:
        print(f"TRACE CHECK FAIL: {error}")
        return 2
    except Exception as error:
        print(f"TRACE CHECK FAIL: the model stopped with {type(error).__name__}: {error}")
        return 2

    count = len(model.findings)
    print(f"checked {last} edges and {transfers} transfers at {arguments.entries} entries a thread")
    print("seen: " + ", ".join(f"{count} {name}" for name, count in model.checked.items()))
    if count:
        print(f"TRACE CHECK FAIL: {count} disagreements")
        return 1
    print("TRACE CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
