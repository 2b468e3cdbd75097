#!/usr/bin/env python3
"""Patched copy of the tree for an engineering change"""

import argparse
import filecmp
import json
import os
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
    # Build in a scratch folder and then change only what differs, so that a run that reads the copy meanwhile sees
    # every file whole
    scratch = out / f"src.new.{os.getpid()}"

    # Copy the tracked files
    listing = subprocess.run(["git", "ls-files", "-z"], capture_output=True, check=True).stdout
    files = [name for name in listing.decode().split("\0") if name]
    if not files:
        print("eco_source: git lists no files", file=sys.stderr)
        return 1
    if scratch.exists():
        shutil.rmtree(scratch)
    scratch.mkdir(parents=True)
    for name in files:
        source = pathlib.Path(name)
        if not source.is_file() or name.startswith("runs/"):
            continue
        target = scratch / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(source, target)
    print(f"eco_source: copied {len(files)} tracked files")

    # Apply the patches, refusing fuzz and rejects
    for patch in arguments.patches:
        print(f"eco_source: applying {patch}")
        result = subprocess.run(["patch", "-p1", "--batch", "--forward", "--fuzz=0", "--no-backup-if-mismatch",
                                 "-d", str(scratch), "-i", str(pathlib.Path(patch).resolve())],
                                capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0:
            print(result.stderr, end="", file=sys.stderr)
            print(f"eco_source: FAIL, {patch} does not apply", file=sys.stderr)
            shutil.rmtree(scratch)
            return 1

    # Replace the files that changed, and remove those that are gone
    wanted = {path.relative_to(scratch) for path in scratch.rglob("*") if path.is_file()}
    changed = 0
    for relative in sorted(wanted):
        path = scratch / relative
        target = tree / relative
        if target.is_file() and filecmp.cmp(path, target, shallow=False):
            continue
        target.parent.mkdir(parents=True, exist_ok=True)
        os.replace(path, target)
        changed += 1
    if tree.exists():
        for path in sorted(tree.rglob("*"), reverse=True):
            if path.is_file() and path.relative_to(tree) not in wanted and \
                    not path.relative_to(tree).parts[0] == "build":
                path.unlink()
    shutil.rmtree(scratch)
    print(f"eco_source: {tree} holds the patched tree, {changed} files changed")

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
        text = json.dumps(design, indent=2) + "\n"
        target = out / name
        if not target.is_file() or target.read_text() != text:
            temporary = out / f"{name}.{os.getpid()}"
            temporary.write_text(text)
            os.replace(temporary, target)
        print(f"eco_source: wrote {target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
