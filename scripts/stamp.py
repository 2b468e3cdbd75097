#!/usr/bin/env python3
"""Content stamp of a flow stage's inputs"""

import argparse
import hashlib
import os
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stamp", help="stamp file, rewritten only when the inputs change")
    parser.add_argument("files", nargs="*", help="input files")
    parser.add_argument("--setting", action="append", default=[], help="a NAME=VALUE that the stage depends on")
    arguments = parser.parse_args()

    # Hash the names and contents of the inputs, and the settings
    digest = hashlib.sha256()
    for path in sorted(set(arguments.files)):
        if not os.path.isfile(path):
            print(f"stamp: missing input {path}", file=sys.stderr)
            return 2
        digest.update(path.encode() + b"\0")
        with open(path, "rb") as handle:
            digest.update(hashlib.sha256(handle.read()).digest())
    for setting in arguments.setting:
        digest.update(b"setting\0" + setting.encode() + b"\0")
    text = digest.hexdigest() + "\n"

    # Leave the file and its date alone when nothing changed
    if os.path.isfile(arguments.stamp):
        with open(arguments.stamp, encoding="utf-8") as handle:
            if handle.read() == text:
                return 0
    os.makedirs(os.path.dirname(arguments.stamp) or ".", exist_ok=True)
    with open(arguments.stamp, "w", encoding="utf-8") as handle:
        handle.write(text)
    print(f"stamp: {arguments.stamp} changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
