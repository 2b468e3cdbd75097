"""Layout picture with chosen cells marked"""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay


def placed_cells(def_file, pattern):
    """Origins in microns of the DEF's components whose names match the pattern"""
    units = 1000.0
    origins = []
    in_components = False
    with open(def_file) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "COMPONENTS":
                in_components = True
            elif words[:2] == ["END", "COMPONENTS"]:
                break
            elif in_components and words[0] == "-" and len(words) > 1:
                name = words[1].replace("\\", "")
                place = re.search(r"\( (-?\d+) (-?\d+) \)", line)
                if pattern.search(name) and place:
                    origins.append((float(place.group(1)) / units, float(place.group(2)) / units))
    return origins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("def_file")
    parser.add_argument("image")
    parser.add_argument("--cells", required=True, help="regular expression of the cell names to mark")
    arguments = parser.parse_args()

    # Find the cells
    origins = placed_cells(arguments.def_file, re.compile(arguments.cells))
    if not origins:
        print(f"highlight_image: no placed cell matches {arguments.cells}")
        return 1
    print(f"highlight_image: marking {len(origins)} cells")

    # Draw the layout and a red box at each cell
    # The markers are kept in a list, since each disappears with its Python object.
    view = lay.LayoutView()
    view.load_layout(arguments.gds, True)
    view.max_hier()
    view.zoom_fit()
    markers = []
    for x, y in origins:
        marker = lay.Marker(view)
        marker.set(db.DBox(x - 0.6, y - 0.6, x + 1.6, y + 0.9))
        marker.color = 0xff0000
        marker.frame_color = 0xff0000
        marker.line_width = 2
        markers.append(marker)
    view.save_image(arguments.image, 800, 800)
    print(f"highlight_image: wrote {arguments.image}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
