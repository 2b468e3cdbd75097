#!/usr/bin/env python3
"""Spare cell check"""

import argparse
import heapq
import os
import re
import sys

from floorplan_check import (SPARE_NAME, Check, Def, Lef, Netlist, component_box, read_settings,
                             spare_cluster_cells, spare_grid)

DRIVE_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)")
NOT_STANDARD = re.compile(r"^(FILLER|DECAP|TAPCELL)")


class SiteDef(Def):
    """A DEF that keeps the site count and step of every row."""

    def __init__(self, path):
        self.sites = []
        super().__init__(path)

    def read_row(self, words):
        super().read_row(words)
        self.sites.append((float(words[3]) / self.units, float(words[4]) / self.units, int(words[7]),
                           float(words[11]) / self.units))


def read_all_settings(paths):
    settings = {}
    for path in paths:
        print(f"spare_check: reading settings {path}", flush=True)
        settings.update(read_settings(path))
    return settings


def cluster_of(name):
    match = SPARE_NAME.match(name)
    return match.group(1) if match else None


def listing(names, limit=8):
    return " ".join(names[:limit]) + (f" and {len(names) - limit} more" if len(names) > limit else "")


def check_inventory(check, layout, settings, columns, rows):
    planned = {f"spare_r{row}c{column}" for row in range(rows) for column in range(columns)}
    spares = {name for name in layout.components if name.startswith("spare_")}
    present = {cluster_of(name) for name in spares} - {None}
    missing = sorted(planned - present)
    extra = sorted(present - planned)
    check.result("clusters", not missing and not extra,
                 f"{len(present & planned)} of {len(planned)} on a {columns} by {rows} grid"
                 + (f"; {len(missing)} missing: {listing(missing)}" if missing else "")
                 + (f"; {len(extra)} off the grid: {listing(extra)}" if extra else ""))

    # Compare every cluster with the planned mix
    wanted = {}
    for prefix in sorted(present & planned):
        wanted.update(spare_cluster_cells(settings, prefix))
    absent = sorted(name for name in wanted if name not in layout.components)
    unplanned = sorted(name for name in spares if name not in wanted)
    wrong = sorted(f"{name} is {layout.components[name]['master']}, planned {master}" for name, master in wanted.items()
                   if name in layout.components and layout.components[name]["master"] != master)
    problems = []
    if absent:
        problems.append(f"{len(absent)} missing, first {absent[0]}")
    if unplanned:
        problems.append(f"{len(unplanned)} extra, first {unplanned[0]}")
    if wrong:
        problems.append(f"{len(wrong)} of the wrong master, first {wrong[0]}")
    per_cluster = len(spare_cluster_cells(settings, "x"))
    check.result("cluster cells", not problems,
                 "; ".join(problems) if problems else
                 f"{len(present & planned)} clusters of {per_cluster} cells each, as planned")
    return sorted(present & planned), {name: master for name, master in wanted.items() if name in layout.components}


def check_placement(check, layout, cells):
    unplaced = sorted(name for name in cells if layout.components[name]["x"] is None)
    loose = sorted(name for name in cells if layout.components[name]["status"] not in (None, "FIXED"))
    check.result("spares placed and fixed", not unplaced and not loose,
                 f"{len(cells) - len(unplaced) - len(loose)} of {len(cells)} fixed"
                 + (f"; {len(unplaced)} unplaced, first {unplaced[0]}" if unplaced else "")
                 + (f"; {len(loose)} not fixed, first {loose[0]} {layout.components[loose[0]]['status']}"
                    if loose else ""))
    return not unplaced


def pins_of(lef, master, direction):
    return sorted(pin for pin, pin_direction in lef.directions.get(master, {}).items() if pin_direction == direction)


def check_ties(check, lef, layout, netlist, settings, clusters, cells, used):
    tie_master = settings["spare_tie"]
    touched = {cluster_of(name) for name in used}
    problems = []
    good_ties = set()
    idle_ties = []
    for name, master in cells.items():
        if master != tie_master:
            continue
        outputs = pins_of(lef, master, "OUTPUT")
        if len(outputs) != 1:
            problems.append(f"{name}: {len(outputs)} outputs on {master}")
            continue
        net = netlist.net(name, outputs[0])
        wanted = re.sub(r"_tie(\d+)$", r"_low\1", name)

        # An edit may drop a tie net whose every load it used
        if net is None and cluster_of(name) in touched:
            idle_ties.append(name)
            continue
        if net != wanted:
            problems.append(f"{name}/{outputs[0]} on net {net}, not on net {wanted}")
            continue
        loads = [(component, pin) for component, pin in layout.nets[net] if (component, pin) != (name, outputs[0])]
        strangers = [f"{component}/{pin}" for component, pin in loads
                     if cluster_of(component) != cluster_of(name) or component not in cells
                     or cells[component] == tie_master or pin == "CLK"
                     or lef.directions.get(cells[component], {}).get(pin) != "INPUT"]
        if strangers:
            problems.append(f"tie net {net} also reaches {strangers[0]}" + (f" and {len(strangers) - 1} more"
                                                                           if len(strangers) > 1 else ""))
            continue
        good_ties.add(net)
    tie_count = sum(1 for master in cells.values() if master == tie_master)
    check.result("tie nets", not problems,
                 f"{len(good_ties)} of {tie_count} tie nets driven by their own tie cell, with only spare inputs of "
                 "their cluster as loads"
                 + (f"; {len(idle_ties)} tie cells of used clusters on no net, first {idle_ties[0]}"
                    if idle_ties else "")
                 + ("; " + "; ".join(problems[:3]) if problems else ""))

    # Every input but the clock on a tie net of its own cluster
    used_pins = []
    input_count = 0
    for name, master in sorted(cells.items()):
        if master == tie_master or name in used:
            continue
        for pin in pins_of(lef, master, "INPUT"):
            if pin == "CLK":
                continue
            input_count += 1
            net = netlist.net(name, pin)
            if net is None or net not in good_ties or cluster_of(net) != cluster_of(name):
                used_pins.append(f"{name} pin {pin} on net {net}")
    kind = "inputs of unused spares" if used else "spare inputs"
    check.result("inputs tied", not used_pins,
                 f"{input_count - len(used_pins)} of {input_count} {kind} on a tie net of their cluster"
                 + (f"; spare used: {used_pins[0]}" + (f" and {len(used_pins) - 1} more" if len(used_pins) > 1 else "")
                    if used_pins else ""))


def clock_stage(layout, netlist, clock):
    """The placed stage has the flops on the clock port's own net, the clock tree stage only buffers on it."""
    net = netlist.net("PIN", clock)
    if net is None:
        return None
    loads = [component for component, pin in layout.nets[net] if component != "PIN"]
    if loads and all(DRIVE_THROUGH.match(layout.components[component]["master"]) for component in loads):
        return "tree"
    return "port"


def check_clocks(check, lef, layout, netlist, settings, cells, stage, used):
    clock = settings["spare_clock"]
    port_net = netlist.net("PIN", clock)
    if port_net is None:
        check.result("flop clocks", False, f"no net on port {clock}")
        return
    if stage == "auto":
        stage = clock_stage(layout, netlist, clock)
        print(f"spare_check: clock stage {stage}, from the loads of net {port_net}", flush=True)
    wrong = []
    flops = sorted(name for name, master in cells.items() if "CLK" in lef.directions.get(master, {})
                   and name not in used)
    for name in flops:
        net = netlist.net(name, "CLK")
        if stage == "port":
            if net != port_net:
                wrong.append(f"{name} pin CLK on net {net}, not on {port_net}")
        else:
            source = netlist.source(name, "CLK", False)
            if source is None or source[:2] != ("PIN", clock):
                reached = f"{source[0]}/{source[1]}" if source else "no driver"
                wrong.append(f"{name} pin CLK on net {net}, which reaches {reached} before port {clock}")
    where = f"net {port_net}" if stage == "port" else f"the tree from port {clock} through buffers and inverters"
    check.result("flop clocks", not wrong and flops,
                 f"{len(flops) - len(wrong)} of {len(flops)} {'unused ' if used else ''}spare flops clocked from "
                 f"{where}"
                 + (f"; spare used: {wrong[0]}" + (f" and {len(wrong) - 1} more" if len(wrong) > 1 else "")
                    if wrong else ""))


def check_outputs(check, lef, layout, netlist, settings, cells, used):
    used_pins = []
    output_count = 0
    for name, master in sorted(cells.items()):
        if master == settings["spare_tie"] or name in used:
            continue
        for pin in pins_of(lef, master, "OUTPUT"):
            output_count += 1
            net = netlist.net(name, pin)
            if net is None:
                continue
            others = [connection for connection in layout.nets[net] if connection != (name, pin)]
            if others:
                used_pins.append(f"{name} pin {pin} on net {net} with {len(others)} other pins")
    kind = "outputs of unused spares" if used else "spare outputs"
    check.result("outputs open", not used_pins,
                 f"{output_count - len(used_pins)} of {output_count} {kind} open"
                 + (f"; spare used: {used_pins[0]}" + (f" and {len(used_pins) - 1} more" if len(used_pins) > 1 else "")
                    if used_pins else ""))


def read_used(path):
    """Instance names of the spares that an edit uses, one a line, with # comments."""
    names = []
    for number, line in enumerate(open(path), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if len(words) != 1:
            raise ValueError(f"{path} line {number}: not one instance name: {line.strip()}")
        names.append(words[0].replace("\\", ""))
    print(f"spare_check: read {len(names)} used spares from {path}", flush=True)
    return names


def check_used(check, lef, layout, netlist, settings, cells, listed):
    """Every listed spare in the plan, off its ties on every input and driving a net from every output."""
    tie_master = settings["spare_tie"]
    tie_nets = {netlist.net(name, pin) for name, master in cells.items() if master == tie_master
                for pin in pins_of(lef, master, "OUTPUT")} - {None}
    tie_nets |= {net for net in layout.nets if re.match(r"^spare_r\d+c\d+_low\d+$", net)}
    problems = []
    repeated = sorted({name for name in listed if listed.count(name) > 1})
    if repeated:
        problems.append(f"listed twice: {listing(repeated)}")
    strangers = sorted(name for name in set(listed) if name not in cells or cells[name] == tie_master)
    if strangers:
        problems.append(f"not a spare gate or flop of the plan: {listing(strangers)}")
    tied = []
    floating = []
    open_outputs = []
    for name in sorted(set(listed) - set(strangers)):
        master = cells[name]
        for pin in pins_of(lef, master, "INPUT"):
            net = netlist.net(name, pin)
            if net is None:
                floating.append(f"{name} pin {pin}")
            elif net in tie_nets:
                tied.append(f"{name} pin {pin} on net {net}")
        for pin in pins_of(lef, master, "OUTPUT"):
            net = netlist.net(name, pin)
            if net is None or not [connection for connection in layout.nets[net] if connection != (name, pin)]:
                open_outputs.append(f"{name} pin {pin}")
    for label, found in (("still tied", tied), ("input open", floating), ("output open", open_outputs)):
        if found:
            problems.append(f"{label}: {listing(found, 3)}")
    touched = sorted({cluster_of(name) for name in listed if name in cells})
    check.result("used spares", not problems,
                 f"{len(set(listed))} listed in {len(touched)} cluster{'s' if len(touched) != 1 else ''} "
                 f"({' '.join(touched) or 'none'})"
                 + ("; " + "; ".join(problems) if problems else
                    ", every input off the tie nets and every output on a net with other pins"))
    return touched


def cluster_boxes(lef, layout, cells):
    boxes = {}
    for name in cells:
        box = component_box(lef, layout.components[name])
        prefix = cluster_of(name)
        if prefix in boxes:
            old = boxes[prefix]
            box = (min(old[0], box[0]), min(old[1], box[1]), max(old[2], box[2]), max(old[3], box[3]))
        boxes[prefix] = box
    return boxes


def farthest_site(layout, boxes, row_height):
    """Largest Manhattan distance from a site centre to its nearest cluster, searched row by row.

    The distance to the nearest cluster changes by at most one site width from one site to the next, so a run of
    sites whose middle site lies far enough under the best distance found so far is passed over whole.
    """
    best = (-1.0, None, None, None)
    heap = []
    rows = []
    for x, y, count, step in layout.sites:
        centre_y = y + row_height / 2.0
        near = sorted((max(0.0, box[1] - centre_y, centre_y - box[3]), prefix, box) for prefix, box in boxes.items())
        rows.append((x, centre_y, step, near))

    def distance(row, index):
        x, centre_y, step, near = rows[row]
        centre_x = x + (index + 0.5) * step
        nearest = (float("inf"), None)
        for dy, prefix, box in near:
            if dy >= nearest[0]:
                break
            value = dy + max(0.0, box[0] - centre_x, centre_x - box[2])
            if value < nearest[0]:
                nearest = (value, prefix)
        return nearest[0], nearest[1], centre_x, centre_y

    def visit(row, first, last):
        nonlocal best
        if first > last:
            return
        middle = (first + last) // 2
        found = distance(row, middle)
        if found[0] > best[0]:
            best = found
        bound = found[0] + max(middle - first, last - middle) * rows[row][2]
        if bound > best[0] + 1e-9 and first < last:
            heapq.heappush(heap, (-bound, row, first, last, middle))

    for row, (x, y, count, step) in enumerate(layout.sites):
        visit(row, 0, count - 1)
    while heap:
        bound, row, first, last, middle = heapq.heappop(heap)
        if -bound <= best[0] + 1e-9:
            break
        visit(row, first, middle - 1)
        visit(row, middle + 1, last)
    return best


def write_report(path, def_path, lef, layout, cells):
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w") as report:
        report.write(f"# Spare cells of {def_path}\n")
        report.write(f"# {'cell':<28} {'master':<22} {'x um':>9} {'y um':>9} orient status\n")
        for name in sorted(cells, key=lambda name: (SPARE_NAME.match(name).group(1), name)):
            entry = layout.components[name]
            x = f"{entry['x']:9.3f}" if entry["x"] is not None else f"{'-':>9}"
            y = f"{entry['y']:9.3f}" if entry["y"] is not None else f"{'-':>9}"
            report.write(f"{name:<30} {entry['master']:<22} {x} {y} {entry['orient'] or '-':<6} "
                         f"{entry['status'] or 'UNPLACED'}\n")
    print(f"spare_check: wrote {len(cells)} cells to {path}", flush=True)


def main():
    parser = argparse.ArgumentParser(description="Holds the spare cells of a placed or routed DEF to the spare plan.")
    parser.add_argument("def_file", metavar="DEF", help="placed or routed DEF")
    parser.add_argument("--settings", action="append", default=[],
                        help="flow settings, later files over earlier ones (default: flow/settings.tcl)")
    parser.add_argument("--report", required=True, help="list of the spare cells to write")
    parser.add_argument("--clock-stage", choices=("auto", "port", "tree"), default="auto",
                        help="port: flop clocks on the clock port's net, before the clock tree; tree: on a leaf of "
                        "the tree; auto: tree if the port's net drives only buffers and inverters")
    parser.add_argument("--used", metavar="FILE",
                        help="spares that an edit uses, one instance name a line; every other spare must be unused")
    parser.add_argument("--lef", action="append", default=[], help="extra LEF files (default: the kit's cell and macro LEFs)")
    parser.add_argument("--expect-fail", action="store_true", help="exit 0 only if some check fails")
    parser.add_argument("--expect-error", action="append", default=[], metavar="REGEX",
                        help="with --expect-fail, a failure that must match, once for each")
    arguments = parser.parse_args()
    if arguments.expect_error and not arguments.expect_fail:
        parser.error("--expect-error needs --expect-fail")

    check = Check("spare_check")
    try:
        settings = read_all_settings(arguments.settings or ["flow/settings.tcl"])
        listed = read_used(arguments.used) if arguments.used else []
        lef = Lef()
        platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
        lef_files = [os.path.join(platform, "asap7_tech_1x_201209.lef")]
        lef_files += [os.path.join(platform, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
        lef_files.append(os.path.join(platform, settings["macro_master"] + ".lef"))
        for path in lef_files + arguments.lef:
            print(f"spare_check: reading {path}", flush=True)
            lef.read(path)
        layout = SiteDef(arguments.def_file)
        print(f"spare_check: read {arguments.def_file}, {len(layout.components)} components, {len(layout.nets)} nets, "
              f"{len(layout.sites)} rows", flush=True)
        unknown = sorted({entry["master"] for entry in layout.components.values() if entry["master"] not in lef.size})
        if unknown:
            raise ValueError("no LEF for " + " ".join(unknown[:5]))
        if not layout.sites:
            raise ValueError("the DEF has no rows")
        row_height = lef.size[settings["tap_master"]][1]
        netlist = Netlist(lef, layout)

        # Clusters and their cells against the plan
        columns, rows = spare_grid(layout, row_height, settings)
        clusters, cells = check_inventory(check, layout, settings, columns, rows)
        spares = {name: layout.components[name]["master"] for name in layout.components if name.startswith("spare_")}
        write_report(arguments.report, arguments.def_file, lef, layout,
                     {name: master for name, master in spares.items() if SPARE_NAME.match(name)})
        placed = check_placement(check, layout, cells)

        # Connections, with the spares that an edit uses apart
        used = set(listed)
        touched = check_used(check, lef, layout, netlist, settings, cells, listed) if arguments.used else []
        check_ties(check, lef, layout, netlist, settings, clusters, cells, used)
        check_clocks(check, lef, layout, netlist, settings, cells, arguments.clock_stage, used)
        check_outputs(check, lef, layout, netlist, settings, cells, used)

        # Reach of the clusters
        radius = float(settings["spare_radius"])
        if not placed or not clusters:
            check.result("radius", False, "no placed clusters to measure from")
        else:
            print(f"spare_check: measuring {sum(count for _, _, count, _ in layout.sites)} sites against "
                  f"{len(clusters)} clusters", flush=True)
            value, prefix, x, y = farthest_site(layout, cluster_boxes(lef, layout, cells), row_height)
            check.result("radius", value <= radius,
                         f"largest distance {value:.2f} um from the site at ({x:.3f}, {y:.3f}) um to {prefix}, "
                         f"limit {radius:g} um")

        # Reach of the clusters that an edit left whole, a figure for the next fix that is not judged
        complete = [prefix for prefix in clusters if prefix not in touched]
        if arguments.used and placed and complete:
            boxes = cluster_boxes(lef, layout, {name: master for name, master in cells.items()
                                                if cluster_of(name) in complete})
            value, prefix, x, y = farthest_site(layout, boxes, row_height)
            print(f"spare_check: largest distance to a complete cluster {value:.2f} um, from the site at "
                  f"({x:.3f}, {y:.3f}) um to {prefix}, over the {len(complete)} of {len(clusters)} clusters with no "
                  f"cell used, {'within' if value <= radius else 'beyond'} the spare radius of {radius:g} um",
                  flush=True)
        elif arguments.used:
            print("spare_check: no complete placed cluster left to measure from", flush=True)

        # Figures of the plan
        standard = {name: entry for name, entry in layout.components.items()
                    if lef.classes.get(entry["master"]) != "BLOCK" and entry["master"] != settings["macro_master"]
                    and not NOT_STANDARD.match(entry["master"])}
        standard_area = sum(lef.size[entry["master"]][0] * lef.size[entry["master"]][1] for entry in standard.values())
        spare_area = sum(lef.size[master][0] * lef.size[master][1] for master in spares.values())
        print(f"spare_check: {len(clusters)} clusters, {len(spares)} spare cells of {spare_area:.2f} um2", flush=True)
        if arguments.used:
            print(f"spare_check: {len(used)} spares used in {len(touched)} of {len(clusters)} clusters, "
                  f"{len(complete)} complete", flush=True)
        print(f"spare_check: {100.0 * len(spares) / len(layout.components):.2f}% of the DEF's "
              f"{len(layout.components)} cells", flush=True)
        print(f"spare_check: {100.0 * len(spares) / len(standard):.2f}% of the {len(standard)} standard cells and "
              f"{100.0 * spare_area / standard_area:.2f}% of their {standard_area:.2f} um2 (standard cells are all "
              "but macros, fill, decap and tap cells, spares included)", flush=True)
    except (OSError, KeyError, ValueError, IndexError) as error:
        check.result("inputs", False, f"could not be read: {error!r}")

    return check.verdict(arguments.expect_fail, arguments.expect_error)


if __name__ == "__main__":
    sys.exit(main())
