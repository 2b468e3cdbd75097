#!/usr/bin/env python3
"""Mask comparison cases from a real GDS"""

import argparse
import re
import sys

import klayout.db as db

SITE = 0.054
LOGIC = re.compile(r"^(?!TAPCELL|FILLER|DECAP)\w+_ASAP7_75t_(R|L|SL)$")

M2 = (20, 0)
V1 = (21, 0)
M4_LABEL = (40, 2)
M4_PIN = (40, 251)
V4 = (45, 0)
M5 = (50, 0)


def free_box(layout, top, key, width, height):
    """A box of the given size, in um, that touches no shape of the layer, searched outward from the middle."""
    layer = layout.layer(db.LayerInfo(*key))
    outline = top.dbbox()
    centre = outline.center()
    for ring in range(200):
        for step_x in range(-ring, ring + 1):
            for step_y in (-ring, ring) if abs(step_x) != ring else range(-ring, ring + 1):
                x = centre.x + step_x * 0.5
                y = centre.y + step_y * 0.5
                box = db.DBox(x, y, x + width, y + height)
                if top.begin_shapes_rec_touching(layer, box.to_itype(layout.dbu)).at_end():
                    return box
    raise ValueError(f"no free place on {key[0]}/{key[1]}")


def add_boxes(layout, top, keys):
    for key, width, height in keys:
        box = free_box(layout, top, key, width, height)
        top.shapes(layout.layer(db.LayerInfo(*key))).insert(box)
        print(f"mask_bad: added a {width:g} by {height:g} um box on {key[0]}/{key[1]} at "
              f"({box.left:.3f}, {box.bottom:.3f}) um")


def move_cell(layout, top, sites):
    """Moves the first logic cell of the top cell that is not a spare."""
    for instance in top.each_inst():
        if not LOGIC.match(instance.cell.name):
            continue
        name = str(instance.property(1) or "")
        if name.startswith("spare_"):
            continue
        old = instance.dcplx_trans.disp
        instance.transform(db.DCplxTrans(db.DVector(sites * SITE, 0)))
        print(f"mask_bad: moved {name or 'an unnamed instance'} ({instance.cell.name}) by {sites} sites from "
              f"({old.x:.3f}, {old.y:.3f}) um")
        return
    raise ValueError("no logic cell in the top cell")


def move_port(layout, top, distance):
    """Moves one port's M4 pin shape and its label, and leaves the M4 drawing alone."""
    labels = top.shapes(layout.layer(db.LayerInfo(*M4_LABEL)))
    pins = top.shapes(layout.layer(db.LayerInfo(*M4_PIN)))
    text = next(iter(labels.each(db.Shapes.STexts)), None)
    if text is None:
        raise ValueError("no M4 label in the top cell")
    port = text.text.string
    point = text.text.trans.disp
    pin = next((shape for shape in pins.each() if shape.bbox().contains(point)), None)
    if pin is None:
        raise ValueError(f"no M4 pin shape under the label {port}")
    shift = db.DTrans(db.DVector(0, distance))
    labels.transform(text, shift)
    pins.transform(pin, shift)
    print(f"mask_bad: moved the M4 pin shape and label of port {port} by {distance:g} um")


def main():
    parser = argparse.ArgumentParser(description="Writes a copy of a GDS with one known change.")
    parser.add_argument("case", choices=("cell-moved", "held-added", "port-pin-moved", "edit-stand-in"))
    parser.add_argument("gds")
    parser.add_argument("out", help="GDS to write")
    parser.add_argument("--sites", type=int, default=3, help="sites to move the cell by, for cell-moved")
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.gds)
    print(f"mask_bad: read {arguments.gds}")
    top = layout.top_cell()
    if arguments.case == "cell-moved":
        move_cell(layout, top, arguments.sites)
    elif arguments.case == "held-added":
        add_boxes(layout, top, [(M5, 1.0, 0.048), (V4, 0.048, 0.048)])
    elif arguments.case == "port-pin-moved":
        move_port(layout, top, 0.192)
    else:
        add_boxes(layout, top, [(M2, 1.0, 0.018), (V1, 0.018, 0.018)])
    layout.write(arguments.out)
    print(f"mask_bad: wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
