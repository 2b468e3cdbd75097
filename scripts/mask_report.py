#!/usr/bin/env python3
"""Mask layer comparison"""

import argparse
import collections
import os
import re
import sys
import time

import klayout.db as db

from floorplan_check import Check

# Drawing layers that a metal-only change may redraw, by the kit's layer map
EDIT_LAYERS = {"M1": (19, 0), "V1": (21, 0), "M2": (20, 0), "V2": (25, 0), "M3": (30, 0), "V3": (35, 0),
               "M4": (40, 0)}

RULE = ("Only the drawing datatype of M1 to M4 and V1 to V3 may change. Their pin (251) and label (2) datatypes "
        "are held like every other layer, because the change adds no port and moves no cell, so the port shapes "
        "and names of the block and the pin labels of the cells stay where they are. Texts are held on every "
        "layer.")


def kit_layers(platform):
    """Layer names from the kit's layer properties, and the numbers that its DEF layer map gives the edit layers."""
    names = {}
    properties = os.path.join(platform, "KLayout", "asap7.lyp")
    for match in re.finditer(r"<name>\s*(\d+)\s*/\s*(\d+)\s+([^<]+?)\s*</name>", open(properties).read()):
        names[(int(match.group(1)), int(match.group(2)))] = match.group(3)
    technology = open(os.path.join(platform, "KLayout", "asap7.lyt")).read()
    mapped = {}
    for layer_map in re.findall(r"<layer-map>layer_map\((.*?)\)</layer-map>", technology):
        for name, layer, datatype in re.findall(r"'(\S+) : (\d+)/(\d+)'", layer_map):
            mapped[name] = (int(layer), int(datatype))
    return names, mapped


def read_layout(path):
    started = time.time()
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    print(f"mask_report: read {path} in {time.time() - started:.1f} s, {layout.cells()} cells, "
          f"{len(layout.layer_indexes())} layers, top {' '.join(cell.name for cell in tops)}", flush=True)
    return layout, tops


def shapes_of(layout, top, key):
    return top.begin_shapes_rec(layout.layer(db.LayerInfo(*key)))


def texts_of(layout, top, key):
    """Flat texts of a layer as a count of each string, place and orientation."""
    found = collections.Counter()
    for text in db.Texts(shapes_of(layout, top, key)).each():
        found[(text.string, text.trans.disp.x, text.trans.disp.y, text.trans.rot)] += 1
    return found


def xor_layer(reference, edited, key, threads, tile):
    processor = db.TilingProcessor()
    processor.threads = threads
    processor.dbu = reference[0].dbu
    processor.tile_size(tile, tile)
    processor.input("reference", shapes_of(reference[0], reference[1], key))
    processor.input("edited", shapes_of(edited[0], edited[1], key))
    difference = db.Region()
    processor.output("difference", difference)
    processor.queue("_output(difference, reference ^ edited, true)")
    processor.execute(f"XOR of {key[0]}/{key[1]}")

    # Join the pieces that the tiles cut apart before counting
    difference.merge()
    return difference


def write_report(path, header, rows, details, verdict):
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w") as report:
        for line in header:
            report.write(f"# {line}\n")
        report.write(f"{'layer':<16} {'GDS':>7} {'rule':<6} {'shapes ref':>11} {'shapes edit':>11} "
                     f"{'texts ref':>10} {'texts edit':>10} {'XOR polys':>10} {'XOR um2':>11} result\n")
        for row in rows:
            report.write(f"{row['name']:<16} {row['gds']:>7} {row['rule']:<6} {row['shapes'][0]:>11} "
                         f"{row['shapes'][1]:>11} {row['texts'][0]:>10} {row['texts'][1]:>10} "
                         f"{row['polygons']:>10} {row['area']:>11.5f} {row['result']}\n")
        for line in details:
            report.write(line + "\n")
        report.write(f"mask_report: {verdict}\n")
    print(f"mask_report: wrote {path}", flush=True)


def main():
    parser = argparse.ArgumentParser(description="Compares the GDS of a metal-only change with the released GDS, "
                                     "layer by layer.")
    parser.add_argument("reference", help="released GDS")
    parser.add_argument("edited", help="GDS of the change")
    parser.add_argument("--report", required=True, help="text report to write")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=20.0, help="tile edge in um")
    parser.add_argument("--expect-changed", action="append", default=[], choices=sorted(EDIT_LAYERS),
                        help="an edit layer that must differ, once for each")
    parser.add_argument("--expect-fail", action="store_true", help="exit 0 only if some check fails")
    parser.add_argument("--expect-error", action="append", default=[], metavar="REGEX",
                        help="with --expect-fail, a failure that must match, once for each")
    arguments = parser.parse_args()
    if arguments.expect_error and not arguments.expect_fail:
        parser.error("--expect-error needs --expect-fail")

    started = time.time()
    check = Check("mask_report")
    rows = []
    details = []
    header = [f"Mask layers of {arguments.edited} against {arguments.reference}", RULE]
    try:
        # Layer names and the edit layers' numbers in the kit
        platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
        names, mapped = kit_layers(platform)
        wrong = [f"{name} is {mapped.get(name)} in the map" for name, key in EDIT_LAYERS.items()
                 if mapped.get(name) != key]
        if wrong:
            raise ValueError("edit layers off the kit's layer map: " + ", ".join(wrong))

        # Both layouts, each with one top cell on the same grid
        reference = read_layout(arguments.reference)
        edited = read_layout(arguments.edited)
        problems = []
        for label, (layout, tops) in (("reference", reference), ("edited", edited)):
            if len(tops) != 1:
                problems.append(f"{label} has {len(tops)} top cells")
        if not problems and reference[1][0].name != edited[1][0].name:
            problems.append(f"top cells {reference[1][0].name} and {edited[1][0].name}")
        if abs(reference[0].dbu - edited[0].dbu) > 1e-12:
            problems.append(f"database units {reference[0].dbu} and {edited[0].dbu} um")
        check.result("inputs", not problems, "; ".join(problems) if problems else
                     f"top cell {reference[1][0].name}, database unit {reference[0].dbu} um")
        if problems:
            raise ValueError("layouts not comparable")
        reference = (reference[0], reference[1][0])
        edited = (edited[0], edited[1][0])

        # Every layer of either file, in tiles
        keys = sorted({(info.layer, info.datatype) for layout, _ in (reference, edited)
                       for info in (layout.get_info(index) for index in layout.layer_indexes())})
        edit_keys = set(EDIT_LAYERS.values())
        unit = reference[0].dbu
        print(f"mask_report: comparing {len(keys)} layers in tiles of {arguments.tile:g} um on "
              f"{arguments.threads} threads", flush=True)
        held_changed = []
        edit_changed = []
        changed_names = set()
        text_changed = []
        for number, key in enumerate(keys, 1):
            layer_started = time.time()
            name = names.get(key, "unnamed")
            difference = xor_layer(reference, edited, key, arguments.threads, arguments.tile)
            polygons = difference.count()
            area = difference.area() * unit * unit
            texts = (texts_of(*reference, key), texts_of(*edited, key))
            text_moves = sum(((texts[0] - texts[1]) + (texts[1] - texts[0])).values())
            counts = tuple(db.Region(shapes_of(layout, top, key)).count() for layout, top in (reference, edited))
            rule = "edit" if key in edit_keys else "held"
            label = f"{name} {key[0]}/{key[1]}"
            if polygons:
                box = difference.bbox()
                summary = f"{label} ({polygons} polygon{'s' if polygons != 1 else ''}, {area:.5f} um2)"
                (edit_changed if rule == "edit" else held_changed).append(summary)
                changed_names |= {short for short, edit_key in EDIT_LAYERS.items() if edit_key == key}
                details.append(f"# {label}: XOR within ({box.left * unit:.3f}, {box.bottom * unit:.3f}) to "
                               f"({box.right * unit:.3f}, {box.top * unit:.3f}) um")
            if text_moves:
                text_changed.append(f"{label} ({text_moves} text{'s' if text_moves != 1 else ''})")
            result = "same" if not polygons and not text_moves else ("changed" if rule == "edit" and not text_moves
                                                                       else "FAIL")
            rows.append({"name": name, "gds": f"{key[0]}/{key[1]}", "rule": rule, "shapes": counts,
                         "texts": (sum(texts[0].values()), sum(texts[1].values())), "polygons": polygons,
                         "area": area, "result": result})
            print(f"mask_report: [{number}/{len(keys)}] {label}: {rule}, "
                  + (f"{polygons} XOR polygons of {area:.5f} um2" if polygons else "shapes same")
                  + (f", {text_moves} texts differ" if text_moves else "")
                  + f" ({time.time() - layer_started:.1f} s)", flush=True)

        check.result("held layers", not held_changed,
                     f"{len(keys) - len(edit_keys & set(keys))} layers held"
                     + (f"; {len(held_changed)} {'differ' if len(held_changed) != 1 else 'differs'}: "
                        + ", ".join(held_changed) if held_changed else
                        ", every one the same"))
        check.result("texts", not text_changed,
                     "every text the same on every layer" if not text_changed else
                     f"{len(text_changed)} {'layers differ' if len(text_changed) != 1 else 'layer differs'}: "
                     + ", ".join(text_changed))
        check.result("edit layers", True,
                     ", ".join(edit_changed) + " changed" if edit_changed else "no edit layer changed")
        if arguments.expect_changed:
            unchanged = [name for name in arguments.expect_changed if name not in changed_names]
            check.result("expected changes", not unchanged,
                         f"{len(unchanged)} of {len(arguments.expect_changed)} unchanged: {' '.join(unchanged)}"
                         if unchanged else f"{' '.join(arguments.expect_changed)} changed")
    except (OSError, RuntimeError, ValueError) as error:
        check.result("inputs", False, f"could not be compared: {error}")

    verdict = "PASS" if not check.failures else "FAIL"
    header.append(f"Run in {time.time() - started:.0f} s on {arguments.threads} threads, tiles of "
                  f"{arguments.tile:g} um")
    try:
        write_report(arguments.report, header, rows, details, verdict)
    except OSError as error:
        check.result("report", False, f"could not be written: {error}")
        verdict = "FAIL"
    status = check.verdict(arguments.expect_fail, arguments.expect_error)
    print(f"mask_report: {verdict}")
    return status


if __name__ == "__main__":
    sys.exit(main())
