#!/usr/bin/env python3
"""GDS of the routed block"""

import argparse
import fnmatch
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--top", default="ibaneta_lq")
    parser.add_argument("--allow-empty", action="append", default=["fakeregfile_*"],
                        help="cell name pattern that may stay empty (black box)")
    arguments = parser.parse_args()

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    lefs = [os.path.join(platform, "lef", name) for name in (
        "asap7_tech_1x_201209.lef",
        "asap7sc7p5t_28_R_1x_220121a.lef",
        "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeregfile_32x46.lef",
    )]
    libraries = [os.path.join(platform, "gds", name) for name in (
        "asap7sc7p5t_28_R_220121a.gds",
        "asap7sc7p5t_28_L_220121a.gds",
        "asap7sc7p5t_28_SL_220121a.gds",
    )]

    # Read the DEF with the kit's layer map
    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    print(f"merge_gds: reading {arguments.def_file}")
    layout.read(arguments.def_file, options)
    top = layout.cell(arguments.top)
    if top is None:
        raise SystemExit(f"merge_gds: no cell {arguments.top} in {arguments.def_file}")

    # Replace each cell abstract by its drawn layout
    used = {layout.cell(index).name for index in top.called_cells()}
    replaced = set()
    for path in libraries:
        print(f"merge_gds: reading {path}")
        library = db.Layout()
        library.read(path)
        for cell in library.each_cell():
            if cell.name in used and cell.name not in replaced:
                target = layout.cell(cell.name)
                target.clear()
                target.copy_tree(cell)
                replaced.add(cell.name)

    # Leave only the allowed black boxes without a layout
    # The kit has no layout for the register file, so its cell stays empty and is judged at its pins.
    empty = sorted(name for name in used - replaced if layout.cell(name).is_empty())
    allowed = [name for name in empty if any(fnmatch.fnmatch(name, pattern) for pattern in arguments.allow_empty)]
    missing = [name for name in empty if name not in allowed]
    if missing:
        print(f"merge_gds: no layout for {len(missing)} cells: {', '.join(missing[:20])}")
        return 1
    for name in allowed:
        layout.cell(name).clear()
    print(f"merge_gds: {len(replaced)} cell layouts merged, left empty: {', '.join(allowed) or 'none'}")

    layout.write(arguments.output)
    print(f"merge_gds: wrote {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
