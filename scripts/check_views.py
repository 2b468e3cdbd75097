#!/usr/bin/env python3
"""Hand-off views check"""

import argparse
import bisect
import json
import math
import os
import re
import sys

EDGE_NAMES = ("west", "east", "north", "south")
CORNERS = ("SS", "TT", "FF")
TOLERANCE_UM = 0.0015


# Design documents

def read_interface_ports(path):
    """{pin name: (edge, direction)} from the port tables of the interface"""
    text = open(path, encoding="utf-8").read()
    ranges = {}
    for match in re.finditer(r"``([A-Z])``\s+(?:is\s+)?an?\s+[\w\s]+?\((\d+) (?:to|or) (\d+)\)", text):
        ranges[match.group(1)] = range(int(match.group(2)), int(match.group(3)) + 1)
    if not ranges:
        raise ValueError(f"{path}: no index letters such as 'P is a writeback port (0 to 2)'")

    ports = {}
    sections = re.split(r"^(\w+) edge\n-+\n", text, flags=re.M)
    for position in range(1, len(sections), 2):
        edge = sections[position].lower()
        if edge not in EDGE_NAMES:
            raise ValueError(f"{path}: unknown edge '{sections[position]}'")
        body = re.split(r"^\S.*\n[=\-]+\n", sections[position + 1], flags=re.M)[0]
        rows = re.findall(r"^   \* - (.*)\n     - (\w+)\n     - ([\d, ]+)\n", body, flags=re.M)
        if not rows:
            raise ValueError(f"{path}: no rows in the table of the {edge} edge")
        for signals, direction, widths in rows:
            names = re.findall(r"``(\w+)``", signals)
            widths = [int(width) for width in widths.split(",")]
            if len(widths) == 1:
                widths = widths * len(names)
            if len(widths) != len(names):
                raise ValueError(f"{path}: {signals} has {len(names)} names and {len(widths)} widths")
            for name, width in zip(names, widths):
                for concrete in expand_indices(name, ranges):
                    bits = [concrete] if width == 1 else [f"{concrete}[{bit}]" for bit in range(width)]
                    for bit in bits:
                        ports[bit] = (edge, {"in": "INPUT", "out": "OUTPUT"}[direction])
    return ports


def expand_indices(name, ranges):
    for position, letter in enumerate(name):
        if letter in ranges:
            return [expanded for index in ranges[letter]
                    for expanded in expand_indices(name[:position] + str(index) + name[position + 1:], ranges)]
    return [name]


def read_edge_layers(path):
    """{edge: set of layers} from the pin rule of the specification"""
    text = " ".join(open(path, encoding="utf-8").read().split())
    layers = {}
    for match in re.finditer(r"[Pp]ins on the (\w+) and (\w+) edges are on (M\d) and (M\d)", text):
        for edge in match.group(1, 2):
            layers[edge] = {match.group(3), match.group(4)}
    if set(layers) != set(EDGE_NAMES):
        raise ValueError(f"{path}: pin layers found for {sorted(layers)}, not for all four edges")
    return layers


# Layout views

def read_die(path):
    """die box in um from a DEF"""
    units = None
    for line in open(path):
        words = line.replace("(", " ").replace(")", " ").split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = float(words[3])
        elif words and words[0] == "DIEAREA":
            if units is None:
                raise ValueError(f"{path}: DIEAREA before UNITS")
            numbers = [float(word) / units for word in words[1:] if re.match(r"^-?\d+$", word)]
            if len(numbers) != 4:
                raise ValueError(f"{path}: only rectangular dies are read: {line.strip()}")
            return numbers
    raise ValueError(f"{path}: no DIEAREA")


class Lef:
    def __init__(self, path):
        self.name = None
        self.foreign = None
        self.size = None
        self.pins = {}
        self.obstructions = {}
        self.read(path)

    def read(self, path):
        pin = None
        layer = None
        in_obstruction = False
        for number, line in enumerate(open(path), 1):
            words = line.replace(";", " ").split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "MACRO":
                self.name = words[1]
            elif keyword == "FOREIGN":
                self.foreign = (words[1], float(words[2]) if len(words) > 2 else 0.0,
                                float(words[3]) if len(words) > 3 else 0.0)
            elif keyword == "SIZE":
                self.size = (float(words[1]), float(words[3]))
            elif keyword == "PIN":
                pin = {"direction": None, "use": "SIGNAL", "shapes": []}
                self.pins[words[1]] = pin
            elif keyword == "OBS":
                in_obstruction = True
            elif keyword == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif keyword == "USE" and pin is not None:
                pin["use"] = words[1]
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                if words[1] == "MASK":
                    words = words[2:]
                box = tuple(float(word) for word in words[1:5])
                if in_obstruction:
                    self.obstructions.setdefault(layer, []).append(box)
                elif pin is not None:
                    pin["shapes"].append((layer, box))
                else:
                    raise ValueError(f"{path}:{number}: RECT outside a pin or OBS")
            elif keyword == "POLYGON":
                raise ValueError(f"{path}:{number}: polygons are not read")
            elif keyword == "END" and len(words) > 1 and pin is not None and words[1] in self.pins:
                pin = None
            elif keyword == "END" and len(words) == 1 and in_obstruction:
                in_obstruction = False
        if self.name is None or self.size is None:
            raise ValueError(f"{path}: no MACRO with a SIZE")


def covered(boxes, outline):
    """whether the union of boxes covers the outline"""
    boxes = [tuple(round(value, 4) for value in box) for box in boxes]
    outline = tuple(round(value, 4) for value in outline)
    xs = sorted({outline[0], outline[2], *[box[0] for box in boxes], *[box[2] for box in boxes]})
    ys = sorted({outline[1], outline[3], *[box[1] for box in boxes], *[box[3] for box in boxes]})
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            if x1 <= outline[0] or x0 >= outline[2] or y1 <= outline[1] or y0 >= outline[3]:
                continue
            middle = ((x0 + x1) / 2, (y0 + y1) / 2)
            if not any(box[0] <= middle[0] <= box[2] and box[1] <= middle[1] <= box[3] for box in boxes):
                return False
    return True


def pin_edge(shapes, width, height):
    edges = set()
    for layer, (x0, y0, x1, y1) in shapes:
        if abs(x0) < TOLERANCE_UM:
            edges.add("west")
        if abs(x1 - width) < TOLERANCE_UM:
            edges.add("east")
        if abs(y0) < TOLERANCE_UM:
            edges.add("south")
        if abs(y1 - height) < TOLERANCE_UM:
            edges.add("north")
    return edges


def gds_labels(path, cell_name):
    """{(label, layer number): [(x, y) in um]} of the GDS cell, and its bounding box in um"""
    import klayout.db as db
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(cell_name)
    if top is None:
        raise ValueError(f"{path}: no cell {cell_name}")
    box = top.dbbox()
    labels = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in top.shapes(index).each(db.Shapes.STexts):
            text = shape.text
            labels.setdefault((text.string, info.layer), []).append(
                (text.x * layout.dbu, text.y * layout.dbu))
    return labels, (box.left, box.bottom, box.right, box.top)


def merged_placement(lef_paths, gds_path, cell_name, place_at):
    """bounding box in um of the block's GDS, placed through its abstract in a one-instance DEF"""
    import tempfile
    import klayout.db as db
    units = 1000
    with tempfile.TemporaryDirectory() as folder:
        def_path = os.path.join(folder, "parent.def")
        with open(def_path, "w") as handle:
            handle.write(f"VERSION 5.8 ;\nDESIGN parent ;\nUNITS DISTANCE MICRONS {units} ;\n"
                         f"DIEAREA ( 0 0 ) ( {400 * units} {400 * units} ) ;\nCOMPONENTS 1 ;\n"
                         f"- block {cell_name} + PLACED ( {round(place_at[0] * units)} {round(place_at[1] * units)} ) N ;\n"
                         "END COMPONENTS\nEND DESIGN\n")
        # Give absolute paths, because the reader takes relative ones from the DEF's folder
        options = db.LoadLayoutOptions()
        options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_paths]
        options.lefdef_config.macro_layout_files = [os.path.abspath(gds_path)]
        layout = db.Layout()
        layout.read(def_path, options)
    found = [instance for instance in layout.top_cell().each_inst()
             if layout.cell(instance.cell_index).name == cell_name]
    if len(found) != 1:
        raise ValueError(f"merge: {len(found)} instances of {cell_name} after reading the parent DEF")
    box = found[0].dbbox()
    return box.left, box.bottom, box.right, box.top


# Liberty

def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)


def parse_group(tokens, position):
    """(group, next position) from tokens after the group's opening brace"""
    group = {"attributes": {}, "groups": []}
    while tokens[position] != "}":
        name = tokens[position]
        if tokens[position + 1] == ":":
            end = tokens.index(";", position)
            group["attributes"][name] = " ".join(tokens[position + 2:end]).strip('"')
            position = end + 1
        elif tokens[position + 1] == "(":
            end = tokens.index(")", position)
            arguments = [token.strip('"') for token in tokens[position + 2:end] if token != ","]
            position = end + 1
            if tokens[position] == "{":
                child, position = parse_group(tokens, position + 1)
                child["type"] = name
                child["arguments"] = arguments
                group["groups"].append(child)
            else:
                group["attributes"].setdefault(name, arguments)
                if tokens[position] == ";":
                    position += 1
        else:
            raise ValueError(f"Liberty: unexpected '{name}'")
    return group, position + 1


class Liberty:
    def __init__(self, path):
        tokens = tokenize(open(path).read())
        if tokens[0] != "library" or tokens[4] != "{":
            raise ValueError(f"{path}: no library group")
        self.library, _ = parse_group(tokens, 5)
        self.templates = {}
        for group in self.library["groups"]:
            if group["type"] == "lu_table_template":
                indices = [self.numbers(group["attributes"][key][0])
                           for key in ("index_1", "index_2") if key in group["attributes"]]
                variables = [group["attributes"][key] for key in ("variable_1", "variable_2")
                             if key in group["attributes"]]
                self.templates[group["arguments"][0]] = (variables, indices)
        cells = [group for group in self.library["groups"] if group["type"] == "cell"]
        if len(cells) != 1:
            raise ValueError(f"{path}: {len(cells)} cells, expected one")
        self.cell = cells[0]
        self.pins = {}
        for group in self.cell["groups"]:
            members = group["groups"] if group["type"] == "bus" else [group]
            for pin in members:
                if pin["type"] == "pin":
                    self.pins[pin["arguments"][0]] = pin

    @staticmethod
    def numbers(text):
        return [float(value) for value in text.replace('"', "").split(",") if value.strip()]

    def arcs(self, pin_name, timing_type, late=True):
        """timing groups of a pin; the early ones carry an sdf_cond"""
        found = []
        for group in self.pins[pin_name]["groups"]:
            if group["type"] != "timing" or group["attributes"].get("timing_type") != timing_type:
                continue
            if timing_type in ("rising_edge", "falling_edge") and ("sdf_cond" in group["attributes"]) == late:
                continue
            found.append(group)
        return found

    def lookup(self, table, values):
        """table value at the named variables, linear between index points and beyond them"""
        variables, indices = self.templates.get(table["arguments"][0], ([], []))
        if "index_1" in table["attributes"]:
            indices = [self.numbers(table["attributes"][key][0])
                       for key in ("index_1", "index_2") if key in table["attributes"]]
        rows = [self.numbers(row) for row in table["attributes"]["values"]]
        if not variables:
            return rows[0][0]
        points = [values[variable] for variable in variables]
        if len(variables) == 1:
            return interpolate(indices[0], rows[0] if len(rows) == 1 else [row[0] for row in rows], points[0])
        columns = [interpolate(indices[1], row, points[1]) for row in rows]
        return interpolate(indices[0], columns, points[0])

    def worst(self, groups, kinds, values):
        results = [self.lookup(table, values) for group in groups for table in group["groups"]
                   if table["type"] in kinds]
        if not results:
            raise ValueError("Liberty: no table of " + "/".join(kinds))
        return max(results)


def interpolate(index, values, point):
    if len(index) == 1:
        return values[0]
    position = min(max(bisect.bisect_right(index, point) - 1, 0), len(index) - 2)
    x0, x1 = index[position], index[position + 1]
    return values[position] + (values[position + 1] - values[position]) * (point - x0) / (x1 - x0)


# Checks

class Checks:
    def __init__(self):
        self.failed = {}
        self.passed = []

    def result(self, name, problems, summary):
        if problems:
            self.failed[name] = problems
            print(f"check_views: {name}: FAIL, {len(problems)} problem(s)")
            for problem in problems[:12]:
                print(f"  {problem}")
            if len(problems) > 12:
                print(f"  ... and {len(problems) - 12} more")
        else:
            self.passed.append(name)
            print(f"check_views: {name}: pass, {summary}")


def check_abstract(checks, lef, die, ports, edge_layers):
    width, height = die[2] - die[0], die[3] - die[1]
    print(f"check_views: die {width:.3f} x {height:.3f} um at ({die[0]:.3f}, {die[1]:.3f}), "
          f"abstract {lef.size[0]:.3f} x {lef.size[1]:.3f} um")

    # Compare the outline with the die
    problems = []
    if abs(lef.size[0] - width) > TOLERANCE_UM or abs(lef.size[1] - height) > TOLERANCE_UM:
        problems.append(f"SIZE {lef.size[0]} BY {lef.size[1]} differs from the die, {width:.3f} by {height:.3f}")
    # Readers differ in the sign of a FOREIGN offset, so the GDS must start where the abstract does.
    offset = (lef.foreign[1], lef.foreign[2]) if lef.foreign else (0.0, 0.0)
    if offset != (0.0, 0.0):
        problems.append(f"FOREIGN offset {offset}, which readers apply with either sign")
    checks.result("size", problems, f"{width:.3f} x {height:.3f} um, FOREIGN at the origin")

    # Compare the signal pins with the interface
    signal_pins = {name: pin for name, pin in lef.pins.items() if pin["use"] == "SIGNAL"}
    problems = [f"{name}: {signal_pins[name]['direction']} in the abstract, {ports[name][1]} in the interface"
                for name in sorted(set(ports) & set(signal_pins)) if signal_pins[name]["direction"] != ports[name][1]]
    problems += [f"{name}: in the abstract, not in the interface" for name in sorted(set(signal_pins) - set(ports))]
    problems += [f"{name}: in the interface, not in the abstract" for name in sorted(set(ports) - set(signal_pins))]
    checks.result("ports", problems, f"{len(signal_pins)} signal pins, as the interface lists them")

    # Check each pin's edge and layer
    edge_problems = []
    layer_problems = []
    counts = {}
    for name in sorted(set(ports) & set(signal_pins)):
        edge = ports[name][0]
        shapes = signal_pins[name]["shapes"]
        if not shapes:
            edge_problems.append(f"{name}: no shape")
            continue
        found = pin_edge(shapes, lef.size[0], lef.size[1])
        if found != {edge}:
            where = ", ".join(sorted(found)) or "no edge"
            edge_problems.append(f"{name}: on {where}, the interface gives {edge}")
        layers = {layer for layer, box in shapes}
        if not layers <= edge_layers[edge]:
            layer_problems.append(f"{name}: on {', '.join(sorted(layers))}, the {edge} edge takes "
                                  f"{' and '.join(sorted(edge_layers[edge]))}")
        counts[edge] = counts.get(edge, 0) + 1
    summary = ", ".join(f"{counts.get(edge, 0)} {edge}" for edge in EDGE_NAMES)
    checks.result("edge", edge_problems, summary)
    checks.result("layer", layer_problems, ", ".join(
        f"{edge} {' and '.join(sorted(edge_layers[edge]))}" for edge in EDGE_NAMES))

    # Check the supply pins
    problems = []
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = lef.pins.get(name)
        if pin is None:
            problems.append(f"{name}: missing")
            continue
        if pin["use"] != use:
            problems.append(f"{name}: USE {pin['use']}, expected {use}")
        layers = {layer for layer, box in pin["shapes"]}
        if layers != {"M8"}:
            problems.append(f"{name}: on {', '.join(sorted(layers)) or 'no layer'}, expected M8 alone")
    supply_straps = sum(len(lef.pins[name]["shapes"]) for name in ("VDD", "VSS") if name in lef.pins)
    checks.result("supply", problems, f"VDD and VSS on M8, {supply_straps} straps")

    # Check that the obstructions cover the routing layers over the die
    problems = []
    outline = (0.0, 0.0, width, height)
    for layer in [f"M{number}" for number in range(1, 8)]:
        if layer not in lef.obstructions:
            problems.append(f"{layer}: no obstruction")
        elif not covered(lef.obstructions[layer], outline):
            problems.append(f"{layer}: the obstructions leave part of the outline open")
    blocked = ", ".join(sorted(layer for layer in lef.obstructions if layer.startswith("M")))
    checks.result("obstruction", problems, f"obstructions over the whole outline on {blocked}")


def check_gds(checks, lef, lef_path, gds_path, tech_lef):
    print(f"check_views: reading {gds_path}")
    labels, extent = gds_labels(gds_path, lef.foreign[0] if lef.foreign else lef.name)
    problems = []
    outline = (0.0, 0.0, *lef.size)
    if any(abs(value - limit) > TOLERANCE_UM for value, limit in zip(extent, outline)):
        problems.append(f"GDS extent ({extent[0]:.3f}, {extent[1]:.3f}) to ({extent[2]:.3f}, {extent[3]:.3f}), "
                        f"abstract outline (0, 0) to ({lef.size[0]:.3f}, {lef.size[1]:.3f})")
    for name, pin in sorted(lef.pins.items()):
        inside = False
        for layer, box in pin["shapes"]:
            number = int(layer[1:]) * 10 if layer != "M1" else 19
            for x, y in labels.get((name, number), []):
                if (box[0] - TOLERANCE_UM <= x <= box[2] + TOLERANCE_UM
                        and box[1] - TOLERANCE_UM <= y <= box[3] + TOLERANCE_UM):
                    inside = True
        if not inside:
            layers = " or ".join(sorted({layer for layer, box in pin["shapes"]}))
            problems.append(f"{name}: no GDS label on {layers} inside its abstract pin")
    checks.result("gds", problems, f"GDS extent is the outline, and every one of {len(lef.pins)} pins has its GDS "
                  "label inside its abstract shape")

    # Place the block in a parent through the abstract, as a GDS merge does
    place_at = (10.0, 20.0)
    box = merged_placement([tech_lef, lef_path], gds_path, lef.name, place_at)
    expected = (place_at[0], place_at[1], place_at[0] + lef.size[0], place_at[1] + lef.size[1])
    problems = []
    if any(abs(value - limit) > TOLERANCE_UM for value, limit in zip(box, expected)):
        problems.append(f"placed at {place_at}, the GDS spans ({box[0]:.3f}, {box[1]:.3f}) to "
                        f"({box[2]:.3f}, {box[3]:.3f}), not the outline's ({expected[2]:.3f}, {expected[3]:.3f})")
    checks.result("merge", problems, f"placed at {place_at} through the abstract, the GDS covers the outline exactly")


def check_liberty(checks, libraries, lef):
    # Compare the pins with the abstract
    problems = []
    for corner, liberty in libraries.items():
        signal_pins = {name for name, pin in lef.pins.items() if pin["use"] == "SIGNAL"}
        names = set(liberty.pins)
        if liberty.cell["arguments"][0] != lef.name:
            problems.append(f"{corner}: cell {liberty.cell['arguments'][0]}, abstract {lef.name}")
        for name in sorted(signal_pins - names)[:5]:
            problems.append(f"{corner}: {name} missing")
        for name in sorted(names - signal_pins)[:5]:
            problems.append(f"{corner}: {name} not in the abstract")
    checks.result("liberty pins", problems, f"{len(libraries)} corners, each with the abstract's pins")

    # Order the corners by clock-to-output
    problems = []
    outputs = sorted(name for name, pin in libraries["SS"].pins.items()
                     if pin["attributes"].get("direction") == "output")
    values = {"input_net_transition": 20.0, "total_output_net_capacitance": 4.0}
    count = 0
    for name in outputs:
        delays = {}
        for corner, liberty in libraries.items():
            arcs = liberty.arcs(name, "rising_edge")
            if arcs:
                delays[corner] = liberty.worst(arcs, ("cell_rise", "cell_fall"), values)
        if not delays:
            continue
        if len(delays) != len(CORNERS):
            problems.append(f"{name}: clock-to-output at {', '.join(sorted(delays))} only")
        elif not delays["FF"] < delays["TT"] < delays["SS"]:
            problems.append(f"{name}: clock-to-output FF {delays['FF']:.1f}, TT {delays['TT']:.1f}, "
                            f"SS {delays['SS']:.1f} ps, not in corner order")
        count += 1
    # Print the clock insertion delay of each corner
    for corner, liberty in libraries.items():
        for clock in ("clk", "rp_clk"):
            insertion = []
            for timing_type in ("min_clock_tree_path", "max_clock_tree_path"):
                arcs = liberty.arcs(clock, timing_type) if clock in liberty.pins else []
                if not arcs:
                    problems.append(f"{corner}: {clock} has no {timing_type}")
                    continue
                insertion.append(liberty.worst(arcs, ("cell_rise",), {"input_net_transition": 20.0}))
            if len(insertion) == 2:
                print(f"check_views: {corner} {clock} insertion {insertion[0]:.1f} to {insertion[1]:.1f} ps "
                      "at 20 ps slew")
    checks.result("liberty corners", problems, f"{count} outputs slower at each slower corner")


def check_constraints(checks, views, top, func_period):
    expected = {"func": (func_period, "0"), "shift": (10000.0, "1")}
    problems = []
    for mode, (period, scan_enable) in expected.items():
        path = os.path.join(views, f"{top}_{mode}.sdc")
        if not os.path.isfile(path):
            problems.append(f"{mode}: {path} missing")
            continue
        text = open(path).read()
        clock = re.search(r"create_clock -name clk -period ([\d.]+)", text)
        if not clock or abs(float(clock.group(1)) - period) > 0.01:
            problems.append(f"{mode}: clk period {clock.group(1) if clock else 'missing'}, expected {period}")
        case = re.search(r"set_case_analysis (\d) \[get_ports \{scan_en\}\]", text)
        if not case or case.group(1) != scan_enable:
            problems.append(f"{mode}: scan_en held at {case.group(1) if case else 'nothing'}, expected {scan_enable}")
        if "set_driving_cell" not in text:
            problems.append(f"{mode}: no port drivers")
    checks.result("constraints", problems, "func and shift written with their clocks, scan_en and port drivers")


# Timing model against the block's own timing

def point_arrival(points, pin):
    for point in points:
        if point["pin"] == pin:
            return point["arrival"] * 1e12, point.get("slew", 0.0) * 1e12
    raise ValueError(f"timing report: no point at {pin}")


def json_rounding(value):
    """largest error of a time that the JSON report gives to four significant figures"""
    if value == 0.0:
        return 0.0
    return 0.5 * 10.0 ** (math.floor(math.log10(abs(value))) - 3)


def precise_arrivals(report, port, path):
    """(port arrival, data end) in ps of an input's worst path from the timer's own figures

    The JSON report gives four significant figures, which is 1 ps at rp_clk's inputs near 5 ns, so the views step
    writes the first and last point of each input's worst path again. Each figure must name the same pins as the JSON
    path and agree with it to the JSON's own rounding, or the input fails."""
    arrivals = (report.get("input_arrivals") or {}).get(port)
    if not arrivals:
        raise ValueError(f"{port}: no precise arrivals in the timing report")
    pins = list(arrivals)
    json_end = path["source_path"][-1]
    if len(pins) != 2 or pins[0] != port or pins[1] != json_end["pin"]:
        raise ValueError(f"{port}: precise arrivals at {', '.join(pins)}, the JSON path runs from {port} to "
                         f"{json_end['pin']}")
    json_port = point_arrival(path["source_path"], port)[0]
    for pin, json_value in ((port, json_port), (json_end["pin"], json_end["arrival"] * 1e12)):
        if abs(arrivals[pin] - json_value) > json_rounding(json_value) + 1e-6:
            raise ValueError(f"{port}: precise arrival {arrivals[pin]:.3f} ps at {pin} against {json_value:.3f} ps "
                             f"in the JSON path")
    return arrivals[port], arrivals[json_end["pin"]]


def flat_figures(report):
    """{port: figures in ps} from the worst path of each port in the block's own timing"""
    figures = {}
    for group, kind in (("inputs", "setup"), ("outputs", "output")):
        for entry in report[group]:
            paths = entry.get("checks", [])
            if not paths:
                continue
            path = paths[0]
            if kind == "setup":
                port = path["startpoint"]
                clock_points = path.get("target_clock_path") or []
                if not clock_points or path.get("target_clock") is None:
                    continue
                clock_port = clock_points[0]["pin"]
                port_slew = point_arrival(path["source_path"], port)[1]
                port_arrival, data_end = precise_arrivals(report, port, path)
                clock_arrival, clock_slew = clock_points[0]["arrival"] * 1e12, clock_points[0]["slew"] * 1e12
                capture = clock_points[-1]["arrival"] * 1e12
                figures[port] = {
                    "kind": kind, "clock": path["target_clock"], "clock_port": clock_port,
                    "value": data_end - port_arrival + path["margin"] * 1e12 - capture,
                    "driver": clock_arrival, "data_slew": port_slew, "clock_slew": clock_slew,
                    "endpoint": path["endpoint"]}
            else:
                path = max(paths, key=lambda candidate: candidate["data_arrival_time"])
                port = path["endpoint"]
                clock_points = path.get("source_clock_path") or []
                if not clock_points:
                    continue
                clock_arrival, clock_slew = clock_points[0]["arrival"] * 1e12, clock_points[0]["slew"] * 1e12
                port_arrival, port_slew = point_arrival(path["source_path"], port)
                figures[port] = {
                    "kind": kind, "clock": path["source_clock"], "clock_port": clock_points[0]["pin"],
                    "value": port_arrival, "driver": clock_arrival,
                    "clock_slew": clock_slew, "startpoint": path["startpoint"]}
    return figures


def read_latency(path):
    """{clock: (min, max)} from the latency report"""
    latency = {}
    clock = None
    edge = None
    for line in open(path):
        match = re.match(r"Clock (\S+)", line)
        if match:
            clock = match.group(1)
        elif "->" in line:
            edge = line.split()[0]
        match = re.match(r"\s*([\d.]+)\s+([\d.]+) latency", line)
        if match and clock and edge == "rise":
            latency[clock] = (float(match.group(1)), float(match.group(2)))
    if not latency:
        raise ValueError(f"{path}: no clock latency")
    return latency


def read_sign_off_settings(path):
    """global late derate and the load of each output, from the written functional constraints"""
    text = open(path).read()
    match = re.search(r"^set_timing_derate -late ([\d.]+)$", text, flags=re.M)
    if not match:
        raise ValueError(f"{path}: no global late derate")
    loads = {port: float(load) for load, port in
             re.findall(r"^set_load -pin_load ([\d.]+) \[get_ports \{(.+?)\}\]$", text, flags=re.M)}
    return float(match.group(1)), loads


def compare_model(checks, liberty, report_path, latency_path, settings, ports, tolerance):
    print(f"check_views: comparing the SS model with {report_path}")
    report = json.load(open(report_path))
    figures = flat_figures(report)
    latency = read_latency(latency_path)
    derate, loads = settings

    # Predict the block's own timing from the model
    # The model's setup holds the block's derates, and its delays hold none, since the parent derates them. The block's
    # own timing adds the clock port's driving cell. An output's load is the outside load and the pin's own
    # capacitance, which is the wire inside the block, as the parent's timer counts it.
    rows = []
    problems = []
    for port, figure in sorted(figures.items()):
        if port not in liberty.pins:
            problems.append(f"{port}: in the timing report, not in the model")
            continue
        if figure["kind"] == "setup":
            arcs = [arc for arc in liberty.arcs(port, "setup_rising")
                    if arc["attributes"].get("related_pin") == figure["clock_port"]]
            values = {"related_pin_transition": figure["clock_slew"],
                      "constrained_pin_transition": figure["data_slew"]}
            kinds = ("rise_constraint", "fall_constraint")
        else:
            arcs = [arc for arc in liberty.arcs(port, "rising_edge")
                    if arc["attributes"].get("related_pin") == figure["clock_port"]]
            if port not in loads:
                problems.append(f"{port}: no set_load in the functional constraints")
                continue
            load = loads[port] + float(liberty.pins[port]["attributes"].get("capacitance", 0.0))
            values = {"input_net_transition": figure["clock_slew"], "total_output_net_capacitance": load}
            kinds = ("cell_rise", "cell_fall")
        if not arcs:
            problems.append(f"{port}: {figure['kind']} in the timing report, no arc in the model")
            continue
        model = liberty.worst(arcs, kinds, values)
        if figure["kind"] == "setup":
            predicted = model - figure["driver"]
        else:
            predicted = model * derate + figure["driver"]
        difference = figure["value"] - predicted
        edge = ports.get(port, ("unknown",))[0]
        rows.append((edge, figure["kind"], port, figure["value"], figure["driver"], model, predicted, difference,
                     figure["clock"]))
        if abs(difference) > tolerance:
            problems.append(f"{port}: {figure['kind']} {figure['value']:.1f} ps in the block's own timing, "
                            f"{predicted:.1f} ps from the model")

    # Print the two largest figures of each edge, check and clock, and the spread of all
    print("check_views: edge   check   port                          own  driver    model  predicted  difference")
    for edge in EDGE_NAMES:
        for kind in ("setup", "output"):
            for clock in ("clk", "rp_clk"):
                chosen = sorted((row for row in rows if row[0] == edge and row[1] == kind and row[8] == clock),
                                key=lambda row: -row[3])
                for row in chosen[:2]:
                    print("check_views: {:6s} {:7s} {:24s} {:8.1f} {:7.1f} {:8.1f} {:10.1f} {:11.1f}".format(*row[:8]))
    for edge in [*EDGE_NAMES, "unknown"]:
        for kind in ("setup", "output"):
            values = [row[7] for row in rows if row[0] == edge and row[1] == kind]
            if values:
                print(f"check_views: {edge} {kind}: {len(values)} ports, own less predicted from "
                      f"{min(values):.1f} to {max(values):.1f} ps")

    # Compare the clock insertion delay
    for clock in ("clk", "rp_clk"):
        if clock not in liberty.pins:
            problems.append(f"{clock}: not in the model")
            continue
        drivers = [figure for figure in figures.values() if figure["clock_port"] == clock]
        if not drivers or clock not in latency:
            problems.append(f"{clock}: no path or no latency in the block's own timing")
            continue
        slew = drivers[0]["clock_slew"]
        insertion = []
        for timing_type in ("min_clock_tree_path", "max_clock_tree_path"):
            arcs = liberty.arcs(clock, timing_type)
            if not arcs:
                problems.append(f"{clock}: no {timing_type} in the model")
                continue
            insertion.append(liberty.worst(arcs, ("cell_rise",), {"input_net_transition": slew}))
        if len(insertion) == 2:
            print(f"check_views: {clock} insertion at {slew:.1f} ps slew: model {insertion[0]:.1f} to "
                  f"{insertion[1]:.1f} ps, own timing {latency[clock][0]:.1f} to {latency[clock][1]:.1f} ps "
                  f"with derates and the driver's {drivers[0]['driver']:.1f} ps")
    checks.result("model", problems, f"{len(rows)} ports within {tolerance} ps of the block's own timing")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", help="folder of the hand-off views")
    parser.add_argument("--top", default="ibaneta_lq")
    parser.add_argument("--lef", help="abstract, in place of the one in --views")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF, for the die")
    parser.add_argument("--tech-lef", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                                                           "platforms/asap7/lef/asap7_tech_1x_201209.lef"))
    parser.add_argument("--interface", default="doc/interface.rst")
    parser.add_argument("--specification", default="doc/specification.rst")
    parser.add_argument("--ports", help="port timing report of the views step (JSON)")
    parser.add_argument("--latency", help="clock latency report of the views step")
    parser.add_argument("--func-period", type=float, default=1111.0,
                        help="clk period of the functional constraints in ps (1000 for the 1,000 MHz grade)")
    parser.add_argument("--tolerance", type=float, default=3.0, help="ps between the model and the block's timing")
    parser.add_argument("--expect-fail", metavar="CHECKS",
                        help="comma-separated checks that must fail, for a bad case; the abstract alone is read")
    arguments = parser.parse_args()

    checks = Checks()
    try:
        ports = read_interface_ports(arguments.interface)
        edge_layers = read_edge_layers(arguments.specification)
        print(f"check_views: {len(ports)} pins in the interface tables")
        if not arguments.expect_fail:
            if not arguments.views or not arguments.ports or not arguments.latency:
                raise ValueError("--views, --ports and --latency are needed unless --expect-fail is given")
            for line in open(os.path.join(arguments.views, "build.txt")):
                print(f"check_views: views of {line.strip()}")
        die = read_die(arguments.def_file)
        lef_path = arguments.lef or os.path.join(arguments.views, f"{arguments.top}.lef")
        print(f"check_views: reading {lef_path}")
        lef = Lef(lef_path)
        check_abstract(checks, lef, die, ports, edge_layers)

        if not arguments.expect_fail:
            check_gds(checks, lef, lef_path, os.path.join(arguments.views, f"{arguments.top}.gds"), arguments.tech_lef)
            libraries = {}
            for corner in CORNERS:
                path = os.path.join(arguments.views, f"{arguments.top}_{corner}.lib")
                print(f"check_views: reading {path}")
                libraries[corner] = Liberty(path)
            check_liberty(checks, libraries, lef)
            check_constraints(checks, arguments.views, arguments.top, arguments.func_period)
            settings = read_sign_off_settings(os.path.join(arguments.views, f"{arguments.top}_func.sdc"))
            compare_model(checks, libraries["SS"], arguments.ports, arguments.latency, settings, ports,
                          arguments.tolerance)
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"check_views: ERROR, {error}")
        return 1

    if arguments.expect_fail:
        wanted = [name.strip() for name in arguments.expect_fail.split(",")]
        missed = [name for name in wanted if name not in checks.failed]
        if missed:
            print(f"check_views: FAIL, the bad case passed {', '.join(missed)}")
            return 1
        print(f"check_views: PASS, the bad case failed {', '.join(wanted)} as expected")
        return 0
    if checks.failed:
        print(f"check_views: FAIL, {', '.join(checks.failed)}")
        return 1
    print(f"check_views: PASS, {len(checks.passed)} checks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
