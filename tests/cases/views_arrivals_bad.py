#!/usr/bin/env python3
"""Bad cases of the views check's precise input arrivals

Writes three copies of a port timing report of the views step: without the precise arrivals, with the first input's
port arrival moved by 1 ps, and with the first input's endpoint renamed. The views check must stop with an error on
each, naming the fault."""

import json
import os
import sys


def main():
    if len(sys.argv) != 3:
        print("usage: views_arrivals_bad.py PORTS_JSON OUT_DIR")
        return 2
    source, out_dir = sys.argv[1:]
    os.makedirs(out_dir, exist_ok=True)
    report = json.load(open(source))
    arrivals = report.get("input_arrivals")
    if not arrivals:
        print(f"views_arrivals_bad: {source} has no precise arrivals to spoil")
        return 1
    port = sorted(arrivals)[0]
    pins = list(arrivals[port])

    missing = dict(report)
    del missing["input_arrivals"]
    shifted = json.loads(json.dumps(report))
    shifted["input_arrivals"][port][pins[0]] += 1.0
    renamed = json.loads(json.dumps(report))
    renamed["input_arrivals"][port] = {pins[0]: arrivals[port][pins[0]], "elsewhere/D": arrivals[port][pins[1]]}

    for name, case in (("missing", missing), ("shifted", shifted), ("renamed", renamed)):
        path = os.path.join(out_dir, f"ports_{name}.json")
        json.dump(case, open(path, "w"))
        print(f"views_arrivals_bad: wrote {path} ({port})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
