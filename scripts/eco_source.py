#!/usr/bin/env python3
"""Patched copy of the tree for an engineering change"""

import argparse
import json
import pathlib
import shutil
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patches", nargs="+", required=True, help="patches for patch -p1, applied in this order")
    parser.add_argument("--out", required=True, help="folder that takes the copy (src, emptied first) and the design descriptions")
    parser.add_argument("--designs", nargs="+", default=["design.json", "design_96.json"],
                        help="design descriptions to rewrite for the copy")
    arguments = parser.parse_args()

    out = pathlib.Path(arguments.out)
    tree = out / "src"

    # Copy the tracked files
    listing = subprocess.run(["git", "ls-files", "-z"], capture_output=True, check=True).stdout
    files = [name for name in listing.decode().split("\0") if name]
    if not files:
        print("eco_source: git lists no files", file=sys.stderr)
        return 1
    if tree.exists():
        shutil.rmtree(tree)
    tree.mkdir(parents=True)
    for name in files:
        source = pathlib.Path(name)
        if not source.is_file() or name.startswith("runs/"):
            continue
        target = tree / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(source, target)
    print(f"eco_source: copied {len(files)} tracked files to {tree}")

    # Apply the patches, refusing fuzz and rejects
    for patch in arguments.patches:
        print(f"eco_source: applying {patch}")
        result = subprocess.run(["patch", "-p1", "--batch", "--forward", "--fuzz=0", "--no-backup-if-mismatch",
                                 "-d", str(tree), "-i", str(pathlib.Path(patch).resolve())],
                                capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0:
            print(result.stderr, end="", file=sys.stderr)
            print(f"eco_source: FAIL, {patch} does not apply", file=sys.stderr)
            return 1

    # Point each design description at the copy, from the project's root
    for name in arguments.designs:
        design = json.loads((tree / name).read_text())
        prefix = f"{tree.as_posix()}/"
        design["files"] = [prefix + path for path in design["files"]]
        design["inc"] = [prefix + path for path in design.get("inc", [])]
        bench = design["bench"]
        bench["files"] = [prefix + path for path in bench["files"]]
        bench["inc"] = [prefix + path for path in bench.get("inc", [])]
        bench["data"] = [prefix + path for path in bench.get("data", [])]
        design["spec"] = "doc/specification.rst"
        design["model"] = prefix + design["model"]
        (out / name).write_text(json.dumps(design, indent=2) + "\n")
        print(f"eco_source: wrote {out / name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
