#!/usr/bin/env python3
"""Bad spare cases from a real DEF"""

import argparse
import re
import sys

CONNECTION = re.compile(r"\( (\S+) (\S+) \)")
GATE_INPUT = re.compile(r"^[A-D]\d?$")


def read_statements(path):
    """Split a DEF into plain lines and the statements of its COMPONENTS and NETS sections."""
    parts = []
    section = None
    statement = []
    for line in open(path):
        words = line.split()
        if section is None:
            if words and words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
            parts.append(("line", line))
            continue
        if words[:2] == ["END", section]:
            section = None
            parts.append(("line", line))
            continue
        statement.append(line)
        if line.rstrip().endswith(";"):
            text = "".join(statement)
            parts.append((section, text.split()[1], text))
            statement = []
    return parts


def write_statements(parts, path):
    counts = {"COMPONENTS": 0, "NETS": 0}
    for part in parts:
        if part[0] in counts:
            counts[part[0]] += 1
    with open(path, "w") as out:
        for part in parts:
            if part[0] == "line":
                words = part[1].split()
                if words and words[0] in counts and len(words) == 3:
                    out.write(f"{words[0]} {counts[words[0]]} ;\n")
                else:
                    out.write(part[1])
            else:
                out.write(part[2])
    print(f"spare_bad: wrote {path}, {counts['COMPONENTS']} components, {counts['NETS']} nets")


def add_connection(text, component, pin):
    name_end = re.match(r"\s*-\s+\S+", text).end()
    return text[:name_end] + f" ( {component} {pin} )" + text[name_end:]


def functional_nets(parts, count):
    """Nets between functional cells alone, away from the clocks."""
    found = []
    for part in parts:
        if part[0] != "NETS" or part[1].startswith("spare_") or "clk" in part[1]:
            continue
        connections = CONNECTION.findall(part[2].split(" + ", 1)[0])
        if len(connections) >= 2 and all(component != "PIN" and not component.startswith("spare_")
                                         for component, pin in connections):
            found.append(part[1])
            if len(found) == count:
                return found
    raise ValueError("too few functional nets")


def remove_connection(text, component, pin):
    token = f" ( {component} {pin} )"
    if token not in text:
        raise ValueError(f"no connection {component}/{pin}")
    return text.replace(token, "", 1)


def eco_nets(parts, count):
    """Functional nets that each have a load on a plain gate input, with that load."""
    found = []
    for part in parts:
        if part[0] != "NETS" or part[1].startswith("spare_") or "clk" in part[1]:
            continue
        connections = CONNECTION.findall(part[2].split(" + ", 1)[0])
        if len(connections) < 2 or any(component == "PIN" or component.startswith("spare_")
                                       for component, pin in connections):
            continue
        load = next((connection for connection in connections if GATE_INPUT.match(connection[1])), None)
        if load:
            found.append((part[1], load))
            if len(found) == count:
                return found
    raise ValueError("too few functional nets")


def eco2_edit(parts, case, cluster, second_cluster, used_out):
    """A stand-in for the metal-only edit: a NAND2 and an inverter put into functional paths.

    The NAND2 takes the driver of one net on A and of another on B and drives the first net's load, and the
    inverter takes a third net and drives that net's load. Each bad case changes one thing.
    """
    gate = f"{cluster}_nand2x1_4"
    inverter = f"{second_cluster}_invx2_0"
    extra = f"{cluster}_nor2x1_8"
    names = {part[1] for part in parts if part[0] == "COMPONENTS"}
    for name in (gate, inverter, extra):
        if name not in names:
            raise ValueError(f"no cell {name}")
    (first_net, first_load), (second_net, _), (third_net, third_load) = eco_nets(parts, 3)

    # Inputs off their ties and onto the functional nets
    inputs = {(gate, "A"): first_net, (gate, "B"): second_net, (inverter, "A"): third_net}
    if case == "listed-still-tied":
        del inputs[(gate, "B")]
    if case == "used-unlisted":
        inputs[(extra, "A")] = second_net

    # Outputs onto new nets, each with the load that it takes over
    outputs = [("eco2_net_0", (gate, "Y"), first_net, first_load)]
    if case != "listed-output-open":
        outputs.append(("eco2_net_1", (inverter, "Y"), third_net, third_load))
    moved_loads = {net: load for _, _, net, load in outputs}

    edited = []
    for part in parts:
        if part[0] == "NETS":
            text = part[2]
            for (component, pin), net in inputs.items():
                if part[1] == net:
                    text = add_connection(text, component, pin)
                elif f"( {component} {pin} )" in text:
                    text = remove_connection(text, component, pin)
            if part[1] in moved_loads:
                text = remove_connection(text, *moved_loads[part[1]])
            part = (part[0], part[1], text)
        edited.append(part)
    end = next(index for index, part in enumerate(edited)
               if part[0] == "line" and part[1].split()[:2] == ["END", "NETS"])
    for net, (component, pin), _, (load, load_pin) in outputs:
        edited.insert(end, ("NETS", net, f"    - {net} ( {component} {pin} ) ( {load} {load_pin} ) + USE SIGNAL ;\n"))
        end += 1
    for (component, pin), net in inputs.items():
        print(f"spare_bad: {component}/{pin} onto net {net}")
    for net, (component, pin), old_net, (load, load_pin) in outputs:
        print(f"spare_bad: {component}/{pin} drives new net {net} with {load}/{load_pin}, taken from net {old_net}")

    # The list of used spares, as the edit writes it
    with open(used_out, "w") as out:
        out.write(f"# Spares used by a stand-in edit ({case})\n{gate}\n{inverter}\n")
    print(f"spare_bad: wrote {used_out}, spares {gate} {inverter}")
    return edited


def remove_cluster(parts, cluster):
    prefix = cluster + "_"
    kept = [part for part in parts if not (part[0] in ("COMPONENTS", "NETS") and part[1].startswith(prefix))]
    removed = len(parts) - len(kept)
    if not removed:
        raise ValueError(f"no cells of {cluster}")
    pattern = re.compile(r" ?\( " + re.escape(prefix) + r"\S+ \S+ \)")
    edited = [(part[0], part[1], pattern.sub("", part[2])) if part[0] == "NETS" else part for part in kept]
    print(f"spare_bad: removed {removed} cells and tie nets of {cluster}")
    return edited


def use_spares(parts, cluster):
    output_net, input_net = functional_nets(parts, 2)
    output = (f"{cluster}_nand2x1_4", "Y")
    moved = (f"{cluster}_nor2x1_8", "A")
    names = {part[1] for part in parts if part[0] == "COMPONENTS"}
    if output[0] not in names or moved[0] not in names:
        raise ValueError(f"{cluster} lacks {output[0]} or {moved[0]}")
    edited = []
    for part in parts:
        if part[0] == "NETS":
            text = part[2]
            if part[1] == output_net:
                text = add_connection(text, *output)
            elif part[1] == input_net:
                text = add_connection(text, *moved)
            elif f"( {moved[0]} {moved[1]} )" in text:
                text = text.replace(f" ( {moved[0]} {moved[1]} )", "", 1)
            part = (part[0], part[1], text)
        edited.append(part)
    print(f"spare_bad: joined {output[0]}/{output[1]} to net {output_net}, "
          f"moved {moved[0]}/{moved[1]} onto net {input_net}")
    return edited


def break_item(parts, case, cluster):
    """One small break of the plan for each of the other items of the check."""
    components = {part[1]: part for part in parts if part[0] == "COMPONENTS"}
    neighbour = re.sub(r"c(\d+)$", lambda match: f"c{int(match.group(1)) + 1}", cluster)
    cell = f"{cluster}_invx2_0"
    flop = f"{cluster}_sdfhx1_30"
    for name in (cell, flop, f"{neighbour}_invx2_0"):
        if name not in components:
            raise ValueError(f"no cell {name}")
    gate_net = None
    if case == "gated-clock":
        gate_net = next(part[1] for part in parts if part[0] == "NETS"
                        and re.search(r"\( \S+ GCLK \)", part[2].split(" + ", 1)[0]))
    edited = []
    for part in parts:
        if part[0] == "line":
            edited.append(part)
            continue
        kind, name, text = part
        if case == "wrong-master" and kind == "COMPONENTS" and name == cell:
            text = text.replace(" INVx2_ASAP7_75t_R ", " INVx3_ASAP7_75t_R ", 1)
        elif case == "extra-cell" and kind == "COMPONENTS" and name == cell:
            text = text + text.replace(cell, f"{cluster}_invx2_99", 1)
        elif case == "not-fixed" and kind == "COMPONENTS" and name == cell:
            text = text.replace("+ FIXED", "+ PLACED", 1)
        elif case == "tie-shared" and kind == "NETS":
            if name == f"{cluster}_low0":
                text = add_connection(text, f"{neighbour}_invx2_0", "A")
            elif name == f"{neighbour}_low0":
                text = text.replace(f" ( {neighbour}_invx2_0 A )", "", 1)
        elif case == "gated-clock" and kind == "NETS":
            if name == gate_net:
                text = add_connection(text, flop, "CLK")
            elif f"( {flop} CLK )" in text:
                text = text.replace(f" ( {flop} CLK )", "", 1)
        edited.append((kind, name, text))
    print(f"spare_bad: {case} on {cluster}" + (f", {flop}/CLK onto net {gate_net}" if gate_net else ""))
    return edited


def rename_flop(parts, chains_in, chains_out, cluster):
    lines = open(chains_in).read().splitlines(keepends=True)
    flop = next(line.strip() for line in lines if line.startswith("  "))
    new_name = f"{cluster}_sdfhx1_99"
    def_name = re.sub(r"([\[\]])", r"\\\1", flop)
    token = re.compile(r"(?<=\s)" + re.escape(def_name) + r"(?=\s)")
    edited = []
    hits = 0
    for part in parts:
        if part[0] in ("COMPONENTS", "NETS"):
            text, count = token.subn(new_name, part[2])
            hits += count
            part = (part[0], new_name if part[1] == def_name else part[1], text)
        edited.append(part)
    if not hits:
        raise ValueError(f"{flop} is not in the DEF")
    with open(chains_out, "w") as out:
        out.writelines(f"  {new_name}\n" if line.strip() == flop else line for line in lines)
    print(f"spare_bad: renamed scan flop {flop} to {new_name} in {hits} places and on its chain")
    return edited


def main():
    parser = argparse.ArgumentParser(description="Writes a DEF whose spare cells break the plan.")
    parser.add_argument("case", choices=("cluster-removed", "spare-used", "flop-renamed", "wrong-master", "extra-cell",
                                         "not-fixed", "tie-shared", "gated-clock", "eco2-edit", "used-unlisted",
                                         "listed-still-tied", "listed-output-open"))
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("out", help="bad DEF to write")
    parser.add_argument("--cluster", default="spare_r0c0", help="the cluster to break")
    parser.add_argument("--chains", help="scan chain order, for flop-renamed")
    parser.add_argument("--chains-out", help="scan chain order to write, for flop-renamed")
    parser.add_argument("--second-cluster", default="spare_r1c1", help="the other cluster that the edit cases use")
    parser.add_argument("--used-out", help="list of used spares to write, for the edit cases")
    arguments = parser.parse_args()

    parts = read_statements(arguments.def_file)
    if arguments.case == "cluster-removed":
        parts = remove_cluster(parts, arguments.cluster)
    elif arguments.case == "spare-used":
        parts = use_spares(parts, arguments.cluster)
    elif arguments.case in ("eco2-edit", "used-unlisted", "listed-still-tied", "listed-output-open"):
        if not arguments.used_out:
            parser.error(f"{arguments.case} needs --used-out")
        parts = eco2_edit(parts, arguments.case, arguments.cluster, arguments.second_cluster, arguments.used_out)
    elif arguments.case != "flop-renamed":
        parts = break_item(parts, arguments.case, arguments.cluster)
    else:
        if not arguments.chains or not arguments.chains_out:
            parser.error("flop-renamed needs --chains and --chains-out")
        parts = rename_flop(parts, arguments.chains, arguments.chains_out, arguments.cluster)
    write_statements(parts, arguments.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
