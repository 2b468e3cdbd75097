#!/usr/bin/env python3
"""Floorplan and scan check"""

import argparse
import math
import os
import re
import sys


def read_settings(path):
    text = open(path).read()
    settings = {}
    for match in re.finditer(r"^set\s+(\w+)\s+", text, re.M):
        start = match.end()
        if text[start] == "{":
            depth = 0
            for end in range(start, len(text)):
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                if depth == 0:
                    break
            value = text[start + 1:end]
        else:
            value = text[start:].split("\n", 1)[0].strip()
        settings[match.group(1)] = value
    return settings


def pin_edge_rules(settings):
    words = settings["pin_edges"].replace("{", " { ").replace("}", " } ").split()
    rules = []
    position = 0
    while position < len(words):
        edge = words[position]
        if words[position + 1] != "{":
            raise ValueError("pin_edges: no pattern list after " + edge)
        end = words.index("}", position + 2)
        rules.append((edge, words[position + 2:end]))
        position = end + 1
    return rules


def glob_match(pattern, name):
    expression = "^" + re.escape(pattern).replace(r"\*", ".*").replace(r"\?", ".") + "$"
    return re.match(expression, name) is not None


class Lef:
    def __init__(self):
        self.size = {}
        self.directions = {}
        self.classes = {}
        self.signal_pin_shapes = {}
        self.layer_directions = {}

    def read(self, path):
        macro = None
        pin = None
        use = None
        layer = None
        shapes = []
        tech_layer = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if macro is None and words[0] == "LAYER":
                tech_layer = words[1]
            elif macro is None and tech_layer and words[0] == "DIRECTION":
                self.layer_directions[tech_layer] = words[1]
            if words[0] == "MACRO":
                macro = words[1]
                self.directions[macro] = {}
            elif macro and words[0] == "SIZE":
                self.size[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "CLASS" and pin is None:
                self.classes[macro] = words[1]
            elif macro and words[0] == "PIN":
                pin = words[1]
                use = "SIGNAL"
                shapes = []
            elif macro and pin and words[0] == "DIRECTION":
                self.directions[macro][pin] = words[1]
            elif macro and pin and words[0] == "USE":
                use = words[1].rstrip(";")
            elif macro and pin and words[0] == "LAYER":
                layer = words[1]
            elif macro and pin and words[0] == "RECT":
                shapes.append((layer, *[float(word) for word in words[1:5]]))
            elif macro and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                if use == "SIGNAL":
                    self.signal_pin_shapes.setdefault(macro, []).extend(shapes)
                pin = None
            elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None


class Def:
    def __init__(self, path):
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.net_layers = set()
        self.tracks = {}
        self.read(path)

    def read(self, path):
        section = None
        statement = []
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    self.units = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(word) for word in words if re.match(r"^-?\d+(\.\d+)?$", word)]
                    self.die = [value / self.units for value in numbers[:4]]
                elif words[0] == "ROW":
                    self.read_row(words)
                elif words[0] == "TRACKS":
                    self.tracks[(words[-2], words[1])] = (int(words[2]), int(words[6]))
                elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement.extend(words)
            if statement[-1] != ";":
                continue
            if section == "COMPONENTS":
                self.read_component(statement)
            elif section == "PINS":
                self.read_pin(statement)
            elif section == "NETS":
                self.read_net(statement)
            statement = []

    def read_row(self, words):
        x, y = float(words[3]) / self.units, float(words[4]) / self.units
        count = int(words[7])
        step = float(words[11]) / self.units
        self.rows.append((x, y, x + count * step))

    def read_component(self, words):
        name = unescape(words[1])
        entry = {"master": words[2], "status": None, "x": None, "y": None, "orient": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                entry["status"] = word
                entry["x"] = float(words[index + 2]) / self.units
                entry["y"] = float(words[index + 3]) / self.units
                entry["orient"] = words[index + 5]
        self.components[name] = entry

    def read_pin(self, words):
        name = unescape(words[1])
        entry = {"direction": None, "layer": None, "x": None, "y": None, "status": None}
        for index, word in enumerate(words):
            if word == "DIRECTION":
                entry["direction"] = words[index + 1]
            elif word == "LAYER" and entry["layer"] is None:
                entry["layer"] = words[index + 1]
            elif word in ("PLACED", "FIXED") and entry["x"] is None:
                entry["status"] = word
                entry["x"] = float(words[index + 2]) / self.units
                entry["y"] = float(words[index + 3]) / self.units
        self.pins[name] = entry

    def read_net(self, words):
        name = unescape(words[1])
        connections = []
        # Take the connections ahead of the first property, since routed wires follow as coordinate pairs
        text = " ".join(words)
        for match in re.finditer(r"\( (\S+) (\S+) \)", text.split(" + ", 1)[0]):
            connections.append((unescape(match.group(1)), match.group(2)))
        self.nets[name] = connections
        for index, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED") and index + 1 < len(words):
                self.net_layers.add(words[index + 1])


def unescape(name):
    return name.replace("\\", "")


class Check:
    def __init__(self, tool="floorplan_check"):
        self.tool = tool
        self.failures = 0
        self.passes = 0
        self.messages = []

    def result(self, name, ok, detail):
        status = "pass" if ok else "FAIL"
        print(f"{self.tool}: {status} {name}: {detail}", flush=True)
        if ok:
            self.passes += 1
        else:
            self.failures += 1
            self.messages.append(f"{name}: {detail}")

    def verdict(self, expect_fail, expect_errors):
        """Exit status, inverted for a bad input, which must also fail with every expected message."""
        print(f"{self.passes} passed, {self.failures} failed")
        if not expect_fail:
            return 1 if self.failures else 0
        if not self.failures:
            print(f"{self.tool}: the bad input passed every check")
            return 1
        unmatched = [pattern for pattern in expect_errors
                     if not any(re.search(pattern, message) for message in self.messages)]
        for pattern in unmatched:
            print(f"{self.tool}: no failure matches '{pattern}'")
        if unmatched:
            return 1
        print(f"{self.tool}: the bad input failed as it must")
        return 0


def core_box(layout):
    if not layout.rows:
        raise ValueError("the DEF has no rows")
    return (min(row[0] for row in layout.rows), min(row[1] for row in layout.rows),
            max(row[2] for row in layout.rows), max(row[1] for row in layout.rows))


def component_box(lef, entry):
    width, height = lef.size[entry["master"]]
    if entry["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (entry["x"], entry["y"], entry["x"] + width, entry["y"] + height)


def overlap(first, second):
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return max(width, 0.0) * max(height, 0.0)


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def check_utilization(check, lef, layout, settings, row_height):
    x0, y0, x1, y1 = core_box(layout)
    core = (x0, y0, x1, y1 + row_height)
    used = 0.0
    for entry in layout.components.values():
        if lef.classes.get(entry["master"]) == "CORE" and entry["master"].startswith("TAPCELL"):
            continue
        used += lef.size[entry["master"]][0] * lef.size[entry["master"]][1]
    target = float(settings["core_utilization"]) * 100.0
    value = 100.0 * used / area(core)
    check.result("utilization", abs(value - target) <= 1.0,
                 f"{value:.1f}% of a {core[2] - core[0]:.1f} x {core[3] - core[1]:.1f} um core at the start, target {target:.0f}%")
    aspect = (core[3] - core[1]) / (core[2] - core[0])
    check.result("outline", 0.95 <= aspect <= 1.05, f"core height over width {aspect:.3f}")


SPARE_NAME = re.compile(r"^(spare_r(\d+)c(\d+))_(.+)$")


def spare_mix(settings):
    words = settings["spare_cluster"].split()
    if len(words) % 2 or not words:
        raise ValueError("spare_cluster: not a list of masters and counts")
    masters = []
    for master, count in zip(words[0::2], words[1::2]):
        masters.extend([master] * int(count))
    return masters


def spare_cluster_cells(settings, prefix):
    """Names and masters of one cluster's cells as the spare stage creates them, ties first."""
    masters = spare_mix(settings)
    tie_count = math.ceil(len(masters) / int(settings["spare_cells_per_tie"]))
    cells = {f"{prefix}_tie{index}": settings["spare_tie"] for index in range(tie_count)}
    for index, master in enumerate(masters):
        cells[f"{prefix}_{master.split('_')[0].lower()}_{index}"] = master
    return cells


def spare_grid(layout, row_height, settings):
    """Columns and rows of the spare grid over the core, counted in database units as the spare stage does."""
    x0, y0, x1, y1 = core_box(layout)
    units = layout.units
    width = round(x1 * units) - round(x0 * units)
    height = round((y1 + row_height) * units) - round(y0 * units)
    pitch = round(float(settings["spare_pitch"]) * units)
    return math.ceil(width / pitch), math.ceil(height / pitch)


def spare_flops(layout):
    return {name for name, entry in layout.components.items()
            if entry["master"].startswith("SDF") and SPARE_NAME.match(name)}


def macro_entries(layout, settings):
    master = settings["macro_master"]
    return {name: entry for name, entry in layout.components.items() if entry["master"] == master}


def regions(lef, layout, settings, macros, row_height):
    x0, y0, x1, y1 = core_box(layout)
    y1 += row_height
    halo = float(settings["macro_halo"])
    columns = sorted({round(entry["x"], 3) for entry in macros.values()})
    width = lef.size[settings["macro_master"]][0]
    if len(columns) > 1:
        channel = min(b - a for a, b in zip(columns, columns[1:])) - width
    else:
        channel = float(settings["channel_min_width"])
    macro_x0 = columns[0] - channel
    macro_x1 = columns[-1] + width + halo
    south_y = y0 + float(settings["south_band_fraction"]) * (y1 - y0)
    slice_x = (macro_x1 + x1) / 2.0
    return channel, [
        ("west strip", (x0, y0, macro_x0, y1)),
        ("macro columns", (macro_x0, y0, macro_x1, y1)),
        ("south select", (macro_x1, y0, x1, south_y)),
        ("thread 0 slice", (macro_x1, south_y, slice_x, y1)),
        ("thread 1 slice", (slice_x, south_y, x1, y1)),
    ]


def check_macros(check, lef, layout, settings, row_height):
    macros = macro_entries(layout, settings)
    check.result("macros found", len(macros) > 0, f"{len(macros)} {settings['macro_master']} instances")
    if not macros:
        return macros
    wrong = [name for name, entry in macros.items() if entry["orient"] != "N"]
    check.result("macro orientation", not wrong,
                 f"{len(macros) - len(wrong)} of {len(macros)} in R0" + (f", first wrong {wrong[0]}" if wrong else ""))
    unplaced = [name for name, entry in macros.items() if entry["status"] not in ("FIXED", "FIRM", "PLACED")]
    check.result("macros placed", not unplaced, f"{len(unplaced)} unplaced")
    if unplaced:
        return {}
    halo = float(settings["macro_halo"])
    x0, y0, x1, y1 = core_box(layout)
    core = (x0, y0, x1, y1 + row_height)
    outside = [name for name, entry in macros.items() if overlap(component_box(lef, entry), core) + 1e-6 < area(component_box(lef, entry))]
    check.result("macros inside the core", not outside, f"{len(outside)} outside")
    boxes = [(name, component_box(lef, entry)) for name, entry in macros.items()]
    touching = 0
    for index, (name, box) in enumerate(boxes):
        for other, other_box in boxes[index + 1:]:
            if overlap(box, other_box) > 0:
                touching += 1
    check.result("macro overlap", touching == 0, f"{touching} overlapping pairs")
    intruders = []
    for name, entry in layout.components.items():
        if entry["master"] == settings["macro_master"] or entry["x"] is None:
            continue
        box = component_box(lef, entry)
        for macro_name, macro_box in boxes:
            if overlap(box, grow(macro_box, halo - 1e-3)) > 0:
                intruders.append(name)
                break
    check.result("macro keep-outs", not intruders,
                 f"{len(intruders)} cells inside a {halo} um halo" + (f", first {intruders[0]}" if intruders else ""))
    channel, boxes_by_region = regions(lef, layout, settings, macros, row_height)
    check.result("macro channels", channel + 1e-6 >= float(settings["channel_min_width"]),
                 f"{channel:.2f} um between columns, at least {settings['channel_min_width']} um")
    return macros


def check_macro_tracks(check, lef, layout, settings, macros):
    """Every signal pin of a register file must sit on a track of its layer, or the router can't reach it."""
    master = settings["macro_master"]
    shapes = lef.signal_pin_shapes.get(master, [])
    if not macros or not shapes:
        check.result("macro pins on tracks", False, f"no macros or no signal pins of {master} to judge")
        return
    off_track = []
    for name, entry in macros.items():
        if entry["orient"] != "N":
            off_track.append(name)
            continue
        for layer, x0, y0, x1, y1 in shapes:
            horizontal = lef.layer_directions.get(layer) == "HORIZONTAL"
            track = layout.tracks.get((layer, "Y" if horizontal else "X"))
            if track is None:
                off_track.append(name)
                break
            start, step = track
            offset = (y0 + y1) / 2.0 if horizontal else (x0 + x1) / 2.0
            origin = entry["y"] if horizontal else entry["x"]
            centre = round((origin + offset) * layout.units)
            if (centre - start) % step != 0:
                off_track.append(name)
                break
    check.result("macro pins on tracks", not off_track,
                 f"{len(macros) - len(off_track)} of {len(macros)} macros with every signal pin on a track"
                 + (f", first off {off_track[0]}" if off_track else ""))


def check_density(check, lef, layout, settings, macros, row_height):
    if not macros:
        check.result("region density", False, "no macros, so the regions can't be drawn")
        return
    halo = float(settings["macro_halo"])
    limit = float(settings["region_max_density"])
    channel, boxes = regions(lef, layout, settings, macros, row_height)
    macro_boxes = [grow(component_box(lef, entry), halo) for entry in macros.values()]
    cells = [component_box(lef, entry) for entry in layout.components.values()
             if entry["master"] != settings["macro_master"] and entry["x"] is not None]
    for name, box in boxes:
        free = area(box) - sum(overlap(box, macro_box) for macro_box in macro_boxes)
        used = sum(overlap(box, cell) for cell in cells)
        density = 100.0 * used / free if free > 0 else float("inf")
        check.result(f"density {name}", density <= limit,
                     f"{density:.1f}% of {free:.0f} um2 free ({box[0]:.1f} {box[1]:.1f} {box[2]:.1f} {box[3]:.1f}), limit {limit:.0f}%")


def check_pins(check, layout, settings):
    x0, y0, x1, y1 = layout.die
    rules = pin_edge_rules(settings)
    wrong = []
    unplaced = []
    signal_pins = {name: entry for name, entry in layout.pins.items() if name not in ("VDD", "VSS")}
    for name, entry in signal_pins.items():
        if entry["x"] is None:
            unplaced.append(name)
            continue
        distances = {"left": entry["x"] - x0, "right": x1 - entry["x"], "bottom": entry["y"] - y0, "top": y1 - entry["y"]}
        side = min(distances, key=distances.get)
        wanted = next((edge for edge, patterns in rules if any(glob_match(pattern, name) for pattern in patterns)), None)
        if wanted != side:
            wrong.append(f"{name} on {side}, wanted {wanted}")
    check.result("pins placed", not unplaced and signal_pins, f"{len(signal_pins) - len(unplaced)} of {len(signal_pins)} placed")
    check.result("pin sides", not wrong, f"{len(signal_pins) - len(wrong)} of {len(signal_pins)} on their edge" +
                 (f", first wrong {wrong[0]}" if wrong else ""))


def layer_number(layer):
    match = re.match(r"^M(\d+)$", layer)
    return int(match.group(1)) if match else None


def check_layers(check, layout, settings):
    low, high = settings["signal_layers"].split("-")
    top = layer_number(high)
    check.result("signal layers setting", layer_number(low) >= 1 and top <= 7, f"signals on {settings['signal_layers']}, M1 to M7 allowed")
    clock_low, clock_high = settings["clock_layers"].split("-")
    check.result("clock layers setting", layer_number(clock_high) <= 7, f"clocks on {settings['clock_layers']}")
    high_pins = [name for name, entry in layout.pins.items()
                 if name not in ("VDD", "VSS") and entry["layer"] and (layer_number(entry["layer"]) or 99) > 7]
    check.result("pin layers", not high_pins, f"{len(high_pins)} signal pins above M7")
    high_wires = sorted(layer for layer in layout.net_layers if (layer_number(layer) or 0) > 7)
    check.result("wire layers", not high_wires, "no signal wire above M7" if not high_wires else "wires on " + " ".join(high_wires))


def read_chains(path):
    chains = []
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "chain":
            fields = dict(zip(words[2::2], words[3::2]))
            chains.append({"index": int(words[1]), "clock": fields["clock"], "scan_in": fields["scan_in"],
                           "scan_out": fields["scan_out"], "length": int(fields["length"]), "flops": []})
        else:
            chains[-1]["flops"].append(words[0])
    return chains


class Netlist:
    def __init__(self, lef, layout):
        self.lef = lef
        self.layout = layout
        self.pin_net = {}
        self.drivers = {}
        self.clock_cache = {}
        for net, connections in layout.nets.items():
            for component, pin in connections:
                self.pin_net[(component, pin)] = net
                if component == "PIN":
                    if layout.pins.get(pin, {}).get("direction") == "INPUT":
                        self.drivers[net] = ("PIN", pin)
                    continue
                master = layout.components[component]["master"]
                if lef.directions.get(master, {}).get(pin) == "OUTPUT":
                    self.drivers[net] = (component, pin)

    def net(self, component, pin):
        return self.pin_net.get((component, pin))

    def trace(self, component, pin, through_gates):
        source = self.source(component, pin, through_gates)
        return source[:2] if source else None

    def source(self, component, pin, through_gates):
        inversions = 0
        for _ in range(64):
            net = self.net(component, pin)
            if net is None or net not in self.drivers:
                return None
            driver, driver_pin = self.drivers[net]
            if driver == "PIN":
                return ("PIN", driver_pin, inversions)
            master = self.layout.components[driver]["master"]
            if re.match(r"^(BUF|HB)", master):
                component, pin = driver, "A"
            elif re.match(r"^(INV|CKINV)", master):
                component, pin = driver, "A"
                inversions += 1
            elif through_gates and master.startswith("ICG"):
                component, pin = driver, "CLK"
            else:
                return (driver, driver_pin, inversions)
        return None

    def clock_port(self, component, pin, clocks, depth=0):
        """Follow a clock pin back through buffers and gates to the one clock port that feeds it."""
        net = self.net(component, pin)
        if depth > 64 or net is None or net not in self.drivers:
            return None
        if net in self.clock_cache:
            return self.clock_cache[net]
        driver, driver_pin = self.drivers[net]
        found = None
        if driver == "PIN":
            found = driver_pin if driver_pin in clocks else None
        else:
            master = self.layout.components[driver]["master"]
            if not re.match(r"^(DFF|SDF|DHL|DLL|TIE|fake)", master):
                inputs = [pin_name for pin_name, direction in self.lef.directions.get(master, {}).items()
                          if direction == "INPUT" and (driver, pin_name) in self.pin_net]
                ports = {self.clock_port(driver, pin_name, clocks, depth + 1) for pin_name in inputs} - {None}
                found = ports.pop() if len(ports) == 1 else None
        self.clock_cache[net] = found
        return found

    def port_source(self, port):
        net = self.net("PIN", port)
        if net is None or net not in self.drivers:
            return None
        driver, driver_pin = self.drivers[net]
        if driver == "PIN":
            return ("PIN", driver_pin, 0)
        master = self.layout.components[driver]["master"]
        if re.match(r"^(BUF|HB|INV|CKINV)", master):
            source = self.source(driver, "A", False)
            if source and master.startswith(("INV", "CKINV")):
                source = (source[0], source[1], source[2] + 1)
            return source
        return (driver, driver_pin, 0)


def check_scan(check, lef, layout, settings, chain_path, row_height):
    netlist = Netlist(lef, layout)
    patterns = settings["reset_sync_patterns"].split()
    scan_flops = {name for name, entry in layout.components.items() if entry["master"].startswith("SDF")}
    plain_flops = {name for name, entry in layout.components.items() if entry["master"].startswith("DFF")}
    sync_flops = {name for name in plain_flops if any(glob_match(pattern, name) for pattern in patterns)}
    others = sorted(plain_flops - sync_flops)
    check.result("scan replacement", not others and scan_flops,
                 f"{len(scan_flops)} scan flops, {len(sync_flops)} reset synchronizer flops kept, {len(others)} other plain flops" +
                 (f", first {others[0]}" if others else ""))
    if not os.path.exists(chain_path):
        check.result("scan chains", False, f"{chain_path} is missing")
        return
    chains = read_chains(chain_path)
    wanted = int(settings["scan_chain_count"])
    check.result("chain count", len(chains) == wanted, f"{len(chains)} chains, {wanted} wanted")
    clock_of = {}
    for name in scan_flops:
        clock_of[name] = netlist.clock_port(name, "CLK", set(settings["scan_clocks"].split()))
    unclocked = sorted(name for name, clock in clock_of.items() if clock is None)
    check.result("scan flop clocks", not unclocked, f"{len(unclocked)} scan flops with no clock port behind them")
    first_stages = set()
    for name in scan_flops:
        source = netlist.trace(name, "D", False)
        if source and source[0] in clock_of and clock_of[source[0]] != clock_of[name]:
            first_stages.add(name)
    seen = {}
    for chain in chains:
        label = f"chain {chain['index']}"
        flops = chain["flops"]
        problems = []
        if len(flops) != chain["length"]:
            problems.append(f"{len(flops)} flops listed, header says {chain['length']}")
        clocks = {clock_of.get(name) for name in flops}
        if clocks != {chain["clock"]}:
            problems.append("clocks " + " ".join(sorted(str(clock) for clock in clocks)))
        for name in flops:
            if name not in scan_flops:
                problems.append(f"{name} is no scan flop")
            if name in seen:
                problems.append(f"{name} also on chain {seen[name]}")
            seen[name] = chain["index"]
        if flops and not problems:
            previous = ("PIN", chain["scan_in"])
            for name in flops:
                source = netlist.source(name, "SI", False)
                if source is None or source[:2] != previous:
                    problems.append(f"{name}/SI is not driven by {previous[0]} {previous[1]}")
                    break
                if source[2] % 2:
                    problems.append(f"{name}/SI has an odd number of inverters in front of it")
                    break
                previous = (name, "QN")
            source = netlist.port_source(chain["scan_out"])
            if not problems and (source is None or source[:2] != previous or source[2] % 2):
                problems.append(f"{chain['scan_out']} is not driven by the last flop through buffers")
            if flops[-1] in first_stages:
                problems.append(f"ends on synchronizer first stage {flops[-1]}")
        check.result(label, not problems, f"{len(flops)} flops on {chain['clock']}" + ("; " + "; ".join(problems[:3]) if problems else ""))
    spares = spare_flops(layout)
    missing = sorted(scan_flops - spares - set(seen))
    check.result("every scan flop on a chain", not missing,
                 f"{len(missing)} of {len(scan_flops - spares)} scan flops outside the spare clusters on no chain"
                 + (f", first {missing[0]}" if missing else ""))

    # Count the spare flops apart
    # A spare flop stays off the chains until a fix takes it, so the plan fixes their number instead.
    columns, rows = spare_grid(layout, row_height, settings)
    per_cluster = sum(1 for master in spare_mix(settings) if master.startswith("SDF"))
    wanted_spares = columns * rows * per_cluster
    chained_spares = sorted(spares & set(seen))
    problems = []
    if len(spares) != wanted_spares:
        problems.append(f"{len(spares)} spare flops, {wanted_spares} planned ({columns} x {rows} clusters of {per_cluster})")
    if chained_spares:
        problems.append(f"{len(chained_spares)} on a chain, first {chained_spares[0]}")
    check.result("spare flops off the chains", not problems,
                 "; ".join(problems) if problems else f"{len(spares)} spare flops, none on a chain")
    on_chain_sync = sorted(set(seen) & sync_flops)
    check.result("synchronizers off the chains", not on_chain_sync, f"{len(on_chain_sync)} reset synchronizer flops on a chain")
    domains = sorted({chain["clock"] for chain in chains})
    rp_chains = [chain for chain in chains if chain["clock"] == "rp_clk"]
    check.result("register port chain", len(rp_chains) <= 1, f"chains by clock: " +
                 ", ".join(f"{clock} {sum(1 for chain in chains if chain['clock'] == clock)}" for clock in domains))


def main():
    parser = argparse.ArgumentParser(description="Holds the floorplan, the placement and the scan chains to the project's targets.")
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan, before placement")
    parser.add_argument("--placed", required=True, help="DEF after placement")
    parser.add_argument("--chains", required=True, help="scan chain order written by the stitch step")
    parser.add_argument("--density-def", help="DEF at global placement whose cells the region density counts "
                        "(default: --placed), for a layout edited after routing")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--lef", action="append", default=[], help="extra LEF files (default: the kit's cell and macro LEFs)")
    parser.add_argument("--expect-fail", action="store_true", help="exit 0 only if some check fails")
    parser.add_argument("--expect-error", action="append", default=[], metavar="REGEX",
                        help="with --expect-fail, a failure that must match, once for each")
    arguments = parser.parse_args()
    if arguments.expect_error and not arguments.expect_fail:
        parser.error("--expect-error needs --expect-fail")

    check = Check()
    try:
        settings = read_settings(arguments.settings)
        lef = Lef()
        platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
        lef_files = [os.path.join(platform, "asap7_tech_1x_201209.lef")]
        lef_files += [os.path.join(platform, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
        lef_files.append(os.path.join(platform, settings["macro_master"] + ".lef"))
        for path in lef_files + arguments.lef:
            print(f"floorplan_check: reading {path}", flush=True)
            lef.read(path)
        floorplan = Def(arguments.floorplan)
        print(f"floorplan_check: read {arguments.floorplan}, {len(floorplan.components)} components", flush=True)
        placed = Def(arguments.placed)
        print(f"floorplan_check: read {arguments.placed}, {len(placed.components)} components", flush=True)
        unknown = sorted({entry["master"] for layout in (floorplan, placed) for entry in layout.components.values()
                          if entry["master"] not in lef.size})
        if unknown:
            raise ValueError("no LEF for " + " ".join(unknown[:5]))
        row_height = lef.size["TAPCELL_ASAP7_75t_R"][1]
        check_utilization(check, lef, floorplan, settings, row_height)
        unplaced = [name for name, entry in placed.components.items() if entry["x"] is None]
        check.result("cells placed", not unplaced, f"{len(placed.components) - len(unplaced)} of {len(placed.components)} placed")
        macros = check_macros(check, lef, placed, settings, row_height)
        check_macro_tracks(check, lef, placed, settings, macros)
        density_layout = placed
        if arguments.density_def:
            density_layout = Def(arguments.density_def)
            print(f"floorplan_check: region density from {arguments.density_def}, "
                  f"{len(density_layout.components)} components", flush=True)
        check_density(check, lef, density_layout, settings, macros, row_height)
        check_pins(check, placed, settings)
        check_layers(check, placed, settings)
        check_scan(check, lef, placed, settings, arguments.chains, row_height)
    except (OSError, KeyError, ValueError, IndexError) as error:
        check.result("inputs", False, f"could not be read: {error!r}")

    return check.verdict(arguments.expect_fail, arguments.expect_error)


if __name__ == "__main__":
    sys.exit(main())
