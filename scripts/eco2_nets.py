#!/usr/bin/env python3
"""ECO 2 nets by function"""

import argparse
import gzip
import json
import random
import re
import sys

COUNTERS = 7
PATTERNS = 8192
REGISTER_FILE = "u_register_port.u_register_file"
RESET = "u_rst_sync.sync_reset_n"
REQUEST = "u_register_port.u_request_sync.data_out"
ACK = "u_register_port.ack_q"
WRITE = "u_register_port.write_q"
ADDRESS = "u_register_port.address_q"
CORRECTED = "u_datapath.corrected_q"
STATE_PREFIXES = ("SDF", "DFF", "ICG", "DHL", "DLL", "ASYNC")
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}


def fail(text):
    print(f"eco2_nets: FAIL, {text}")
    sys.exit(1)


def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    expression = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    functions.setdefault(cell, {})[pin] = expression
    return functions


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");") + 2:]
    instances = []
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(body):
        cell, name, pins = match.groups()
        if cell in ("input", "output", "wire", "inout"):
            continue
        connections = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", pins)}
        instances.append((cell, name.lstrip("\\"), connections))
    return instances


def to_tcl(value):
    """A Tcl dict or list literal of a JSON value"""
    if isinstance(value, dict):
        return "{" + " ".join(f"{to_tcl(str(key))} {to_tcl(item)}" for key, item in value.items()) + "}"
    if isinstance(value, (list, tuple)):
        return "{" + " ".join(to_tcl(item) for item in value) + "}"
    if isinstance(value, bool):
        return "1" if value else "0"
    text = str(value)
    if "{" in text or "}" in text:
        fail(f"a name with a brace cannot be written for the layout script: {text}")
    return "{" + text + "}"


def def_name(net):
    # Verilog escapes a name with a backslash and a space, DEF escapes brackets
    if net.startswith("\\"):
        net = net[1:]
    return net.replace("[", "\\[").replace("]", "\\]")


def net_layers(path, wanted):
    """Routing layers and via levels of the wanted nets, keyed by the netlist's names"""
    layers = {}
    current = None
    in_nets = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "NETS":
                in_nets = True
                continue
            if words[:2] == ["END", "NETS"]:
                break
            if not in_nets:
                continue
            if words[0] == "-":
                current = wanted.get(words[1])
                if current is not None:
                    layers[current] = set()
            if current is None:
                continue
            for match in re.finditer(r"(?:ROUTED|NEW)\s+(\w+)", line):
                layers[current].add(match.group(1))
            for match in re.finditer(r"\)\s+(VIA\w+|\w+_VIA\w*)", line):
                layers[current].add(match.group(1))
    return {net: sorted(found) for net, found in layers.items()}


def register_name(instance):
    match = re.match(r"^(.*)\$_[A-Z0-9_]+$", instance)
    return match.group(1) if match else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="JSON file of the plan")
    parser.add_argument("--tcl", help="the same plan as a Tcl dict, set as the variable plan")
    parser.add_argument("--def", dest="def_file", help="routed DEF, to give the layers of each candidate's wires")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    print(f"eco2_nets: reading {arguments.netlist}")
    functions = read_functions(arguments.libs)
    instances = read_netlist(arguments.netlist)
    print(f"eco2_nets: {len(instances)} instances, {len(functions)} cells with functions")

    # Drivers, and the state elements by register name
    mask = (1 << PATTERNS) - 1
    generator = random.Random(arguments.seed)
    driver = {}
    registers = {}
    for cell, name, connections in instances:
        for pin, net in connections.items():
            if pin in OUTPUT_PINS and net:
                driver[net] = (cell, name, pin)
        if cell.startswith(("SDF", "DFF")):
            register = register_name(name)
            if register:
                registers[register] = (cell, name, connections)

    def register_state(register):
        if register not in registers:
            fail(f"no register {register}")
        return registers[register]

    # Patterns: the register port's write fields and the events lean toward a write to a counter
    def bias(probability):
        return sum(1 << bit for bit in range(PATTERNS) if generator.random() < probability)

    state = {}
    state[RESET] = bias(0.75)
    state[REQUEST] = bias(0.75)
    state[ACK] = bias(0.25)
    state[WRITE] = bias(0.75)
    near = bias(0.75)
    address_bits = [0] * 6
    for bit in range(PATTERNS):
        value = generator.randint(2, 8) if near >> bit & 1 else generator.randint(0, 63)
        for index in range(6):
            if value >> index & 1:
                address_bits[index] |= 1 << bit
    for index in range(6):
        state[f"{ADDRESS}[{index}]"] = address_bits[index]

    # Every value starts random: flops, ports, macro outputs and clock gates
    values = {}
    for cell, name, connections in instances:
        if cell.startswith(STATE_PREFIXES) or cell not in functions:
            register = register_name(name) if cell.startswith(("SDF", "DFF")) else None
            stored = state.get(register) if register else None
            if stored is None:
                stored = generator.getrandbits(PATTERNS)
                if register:
                    state[register] = stored
            for pin, net in connections.items():
                if pin in OUTPUT_PINS and net:
                    values[net] = (~stored & mask) if pin == "QN" else stored
                    if pin not in ("QN", "Q"):
                        values[net] = generator.getrandbits(PATTERNS)
    for net in ("scan_en",):
        values[net] = 0
    values["1'b0"] = 0
    values["1'b1"] = mask

    # Evaluate the gates in order
    gates = {}
    for cell, name, connections in instances:
        if cell.startswith(STATE_PREFIXES) or cell not in functions:
            continue
        for pin, net in connections.items():
            if pin in functions[cell] and net:
                gates[net] = (cell, name, pin, connections)
    compiled = {}

    def evaluate(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            if current not in gates:
                values[current] = generator.getrandbits(PATTERNS)
                stack.pop()
                continue
            cell, name, pin, connections = gates[current]
            inputs = [connections[p] for p in connections if p not in functions[cell]]
            missing = [n for n in inputs if n not in values]
            if missing:
                stack.extend(missing)
                continue
            key = (cell, pin)
            if key not in compiled:
                compiled[key] = compile(functions[cell][pin], key[0], "eval")
            scope = {p: values[connections[p]] for p in connections if p not in functions[cell]}
            values[current] = eval(compiled[key], {}, scope) & mask
            stack.pop()
        return values[net]

    for net in list(gates):
        evaluate(net)
    print(f"eco2_nets: evaluated {len(gates)} gate outputs over {PATTERNS} patterns")

    # Target functions from the registers
    register_state(RESET)
    reset_inactive = state[RESET]
    request = state[REQUEST]
    acknowledge = state[ACK]
    write = state[WRITE]
    for name in (REQUEST, ACK, WRITE):
        register_state(name)
    strobe = request & ~acknowledge & write & mask
    events = []
    for thread in range(2):
        for cause in range(3):
            register = f"g_thread[{thread}].u_thread.clear_event_q[{cause}]"
            register_state(register)
            events.append(state[register])
    corrected = []
    for index in range(2):
        register = f"{CORRECTED}[{index}]"
        register_state(register)
        corrected.append(state[register])

    roles = {"reset_inactive": reset_inactive}
    for counter in range(COUNTERS):
        decode = mask
        for index in range(6):
            bit = state[f"{ADDRESS}[{index}]"]
            decode &= bit if (counter + 2) >> index & 1 else ~bit
        select = strobe & decode & mask
        roles[f"write_{counter}"] = select & reset_inactive
        roles[f"select_{counter}"] = select
        roles[f"clear_{counter}"] = (select | ~reset_inactive) & mask
    for counter in range(6):
        roles[f"event_{counter}"] = events[counter]
    roles["corrected_0"] = corrected[0]
    roles["corrected_1"] = corrected[1]
    roles["corrected_sum"] = corrected[0] ^ corrected[1]
    roles["corrected_both"] = corrected[0] & corrected[1]

    # Nets of each function, true or inverted
    by_value = {}
    for net, value in values.items():
        if net in driver:
            by_value.setdefault(value, []).append(net)
    found = {}
    for role, value in roles.items():
        if value in (0, mask):
            fail(f"role {role} is constant over the patterns")
        true_nets = sorted(by_value.get(value, []))
        inverted_nets = sorted(by_value.get(~value & mask, []))
        found[role] = {"true": true_nets, "inverted": inverted_nets}
        print(f"eco2_nets: {role}: {len(true_nets)} true, {len(inverted_nets)} inverted")

    # The changed flops and their next-state nets
    flops = []
    for counter in range(COUNTERS):
        for bit in ((0, 1) if counter == 6 else (0,)):
            register = f"{REGISTER_FILE}.counter[{32 * counter + bit}]"
            cell, name, connections = register_state(register)
            increment = f"event_{counter}" if counter < 6 else ("corrected_sum" if bit == 0 else "corrected_both")
            flops.append({"register": register, "instance": name, "counter": counter, "bit": bit,
                          "d_net": connections["D"], "write": f"write_{counter}", "increment": increment})

    # Plan the gates of each term
    # A role is usable in the polarity given; each recipe lists gates as (master kind, inputs, output role), and the
    # last gate of a flop's term drives its D pin with the next-state net on B.
    def have(role, polarity="true"):
        return bool(found[role][polarity])

    def pair_gate(first, second, output):
        # One gate that ANDs two factors, from both true nets or both inverted ones
        if have(first) and have(second):
            return {"kind": "and2x2", "inputs": [[first, "true"], [second, "true"]], "output": output}
        if have(first, "inverted") and have(second, "inverted"):
            return {"kind": "nor2x1", "inputs": [[first, "inverted"], [second, "inverted"]], "output": output}
        return None

    def increment_gates(role):
        if have(role) or have(role, "inverted"):
            return []
        for polarity in ("true", "inverted"):
            if have("corrected_0", polarity) and have("corrected_1", polarity):
                pair = [["corrected_0", polarity], ["corrected_1", polarity]]
                if role == "corrected_sum":
                    return [{"kind": "nand2x1", "inputs": pair, "output": f"corrected_{polarity}_nand"},
                            {"kind": "oa21x2", "inputs": pair + [[f"corrected_{polarity}_nand", "true"]],
                             "output": role}]
                if role == "corrected_both":
                    return [{"kind": "and2x2" if polarity == "true" else "nor2x1", "inputs": pair, "output": role}]
        fail(f"no nets from which to build {role}")

    # The term is the write (the clear condition with reset inactive) and the increment, three factors. The AO21
    # takes two of them and one gate joins the other two, the clear condition coming last because it is the latest.
    def term_gates(counter, increment, register, shared):
        write = f"write_{counter}"
        clear = f"clear_{counter}"
        made = {gate["output"] for gate in shared}
        if write in made or have(write):
            return [], [write, increment]
        options = [("reset_inactive", increment, clear), (clear, increment, "reset_inactive"),
                   (clear, "reset_inactive", increment)]
        for first, second, last in options:
            if second in made and last == increment:
                continue
            if not (have(last) or last in made):
                continue
            gate = pair_gate(first, second, f"{first}_and_{second}" if first != clear else
                             (write if second == "reset_inactive" else f"{first}_and_{second}"))
            if gate:
                return [gate], [gate["output"], last]
        fail(f"no nets from which to build the term of {register}")

    groups = []
    for counter in range(COUNTERS):
        members = [flop for flop in flops if flop["counter"] == counter]
        gates_of_group = []
        if counter == 6:
            # Both bits share the write condition
            gate = pair_gate(f"clear_{counter}", "reset_inactive", f"write_{counter}")
            if gate is None:
                fail("no nets from which to build the write condition of ECC_CORRECTED")
            gates_of_group.append(gate)
        for flop in members:
            gates_of_group += increment_gates(flop["increment"])
            extra, factors = term_gates(counter, flop["increment"], flop["register"], gates_of_group)
            gates_of_group += extra
            gates_of_group.append({"kind": "ao21x1", "inputs": [[factors[0], "true"], [factors[1], "true"],
                                                                ["next_state", flop["register"]]],
                                   "output": f"d_{flop['register']}", "drives": flop["register"]})
        groups.append({"counter": counter, "flops": [flop["register"] for flop in members], "gates": gates_of_group})

    # Check each planned term against the target over the patterns
    for group in groups:
        made = {}
        for gate in group["gates"]:
            operands = []
            for role, polarity in gate["inputs"]:
                if role == "next_state":
                    flop = next(f for f in flops if f["register"] == polarity)
                    operands.append(evaluate(flop["d_net"]))
                elif role in made:
                    operands.append(made[role])
                else:
                    value = roles[role]
                    operands.append(value if polarity == "true" else ~value & mask)
            kind = gate["kind"]
            if kind.startswith("and2"):
                result = operands[0] & operands[1]
            elif kind.startswith("nor2"):
                result = ~(operands[0] | operands[1]) & mask
            elif kind.startswith("nand2"):
                result = ~(operands[0] & operands[1]) & mask
            elif kind.startswith("inv"):
                result = ~operands[0] & mask
            elif kind.startswith("oa21"):
                result = (operands[0] | operands[1]) & operands[2]
            elif kind.startswith("ao21"):
                result = (operands[0] & operands[1]) | operands[2]
            else:
                fail(f"unknown gate kind {kind}")
            made[gate["output"]] = result
            if "drives" in gate:
                flop = next(f for f in flops if f["register"] == gate["drives"])
                expected = evaluate(flop["d_net"]) | (roles[flop["write"]] & roles[flop["increment"]])
                if result != expected:
                    fail(f"the planned term of {flop['register']} does not give the new next state")
            elif gate["output"] in roles and result != roles[gate["output"]]:
                fail(f"planned gate for {gate['output']} does not give its function")
            roles.setdefault(gate["output"], result)
        print(f"eco2_nets: counter {group['counter']}: {len(group['gates'])} gates, "
              f"{' '.join(gate['kind'] for gate in group['gates'])}")

    # Layers of the candidates' wires, so that the edit can prefer nets that stay below the held layers
    layers = {}
    if arguments.def_file:
        wanted = {net for role in found.values() for nets in role.values() for net in nets}
        wanted |= {flop["d_net"] for flop in flops}
        layers = net_layers(arguments.def_file, {def_name(net): net for net in wanted})
        missing = wanted - set(layers)
        if missing:
            fail(f"{len(missing)} nets not in {arguments.def_file}, first {sorted(missing)[0]}")

    with open(arguments.out, "w") as handle:
        json.dump({"patterns": PATTERNS, "seed": arguments.seed, "flops": flops, "roles": found, "groups": groups,
                   "layers": layers},
                  handle, indent=1)
    if arguments.tcl:
        with open(arguments.tcl, "w") as handle:
            handle.write("# Plan of ECO 2, written by scripts/eco2_nets.py\n")
            handle.write("set plan " + to_tcl({"flops": flops, "roles": found, "groups": groups, "layers": layers}) + "\n")
    print(f"eco2_nets: wrote {arguments.out}, {sum(len(g['gates']) for g in groups)} gates planned")
    return 0


if __name__ == "__main__":
    sys.exit(main())
