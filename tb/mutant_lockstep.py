#!/usr/bin/env python3
"""Mutant netlist against its own reference, or a patched copy of the RTL against the RTL, port by port"""

import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def read(path):
    with open(path) as handle:
        return handle.read()


def write(path, text):
    with open(path, "w") as handle:
        handle.write(text)


def netlist_ports(netlist):
    """Direction, range and name of every port of the netlist's top module"""
    top = netlist[:netlist.index("endmodule")]
    return re.findall(r"^\s*(input|output)\s+(\[[^\]]+\]\s*)?(\w+);", top, re.M)


def wrapper(ports):
    """Top module that drives the ports from the mutant and compares each output with the reference"""
    names = [name for _, _, name in ports]
    outputs = [(width, name) for direction, width, name in ports if direction == "output"]
    lines = ["// Mutant netlist beside its reference", "", "`timescale 1ns/1ps", "", "module ibaneta_lq(%s);" % ", ".join(names)]
    for direction, width, name in ports:
        lines.append("  %s %s%s;" % (direction, width or "", name))
    for width, name in outputs:
        lines.append("  wire %sreference_%s;" % (width or "", name))
    lines += ["", "  lq_mutant u_mutant (.*);", ""]
    connections = []
    for direction, _, name in ports:
        connections.append("    .%s(%s%s)" % (name, "reference_" if direction == "output" else "", name))
    lines += ["  lq_reference u_reference (", ",\n".join(connections), "  );", ""]
    lines += ["  int mismatches = 0;", "  int edges = 0;", ""]
    lines.append("  // Compare every output mid-cycle in both clock domains")
    lines.append("  task automatic compare(input string domain);")
    lines.append("    edges++;")
    for width, name in outputs:
        lines.append("    if (%s !== reference_%s) begin" % (name, name))
        lines.append("      mismatches++;")
        lines.append("      if (mismatches <= 20) $display(\"LOCKSTEP %%0.3f ns %%s %s mutant %%h reference %%h\", $realtime, domain, %s, reference_%s);" % (name, name, name))
        lines.append("    end")
    lines.append("  endtask")
    lines += ["", "  always @(negedge clk) compare(\"clk\");", "  always @(negedge rp_clk) compare(\"rp_clk\");", ""]
    lines.append("  final $display(\"LOCKSTEP compared %0d edges, %0d mismatches\", edges, mismatches);")
    lines += ["", "endmodule", ""]
    return "\n".join(lines)


def rtl_ports(top):
    """Direction, range and name of every port of the RTL's top module"""
    header = top[top.index("module ibaneta_lq"):]
    header = header[:header.index(");")]
    return re.findall(r"^\s*(input|output)\s+logic\s+(\[[^\]]+\]\s*)?(\w+)", header, re.M)


def renamed_copy(design, patch, work, role):
    """The design's RTL in one file, every module named for its role, with the patch applied first"""
    copy = os.path.join(work, role)
    shutil.rmtree(copy, ignore_errors=True)
    for name in design["files"]:
        os.makedirs(os.path.dirname(os.path.join(copy, name)), exist_ok=True)
        shutil.copy2(os.path.join(ROOT, name), os.path.join(copy, name))
    if patch:
        result = subprocess.run(["patch", "-p1", "--batch", "--forward", "-d", copy, "-i", os.path.abspath(patch)],
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        if result.returncode != 0:
            sys.exit("lockstep: the patch %s does not apply:\n%s" % (patch, result.stdout))
    text = "\n".join(read(os.path.join(copy, name)) for name in design["files"])
    modules = re.findall(r"^module (\w+)", text, re.M)
    for module in modules:
        new = "lq_" + role if module == "ibaneta_lq" else "%s_%s" % (module, role)
        text = re.sub(r"\b%s\b" % module, new, text)
    path = os.path.join(work, "lq_%s.sv" % role)
    write(path, text)
    return path


def build_patched(patch, design_file, work, jobs, four_state):
    """Main bench on a patched copy of the RTL beside the unpatched RTL; the bench command, or the simulator's"""
    os.makedirs(work, exist_ok=True)
    design = json.loads(read(os.path.join(ROOT, design_file)))
    ports = rtl_ports(read(os.path.join(ROOT, "rtl", "ibaneta_lq.sv")))
    if len(ports) < 100:
        sys.exit("lockstep: read only %d ports of rtl/ibaneta_lq.sv" % len(ports))
    files = ["models/ICGx1_ASAP7_75t_R.v"] + list(design["bench"]["files"])
    files += [renamed_copy(design, patch, work, "mutant"), renamed_copy(design, None, work, "reference")]
    write(os.path.join(work, "lq_lockstep.sv"), wrapper(ports))
    files.append(os.path.join(work, "lq_lockstep.sv"))
    defines = design.get("defines") or {}
    defines = ["-D%s=%s" % item for item in defines.items()] if isinstance(defines, dict) else ["-D" + d for d in defines]
    top = design["bench"]["top"]
    if four_state:
        with open(os.path.join(ROOT, "tools", "tools.mk")) as handle:
            simulator = re.search(r"^SIM_RUN\s*=\s*(.+)$", handle.read(), re.M)
        if not simulator:
            sys.exit("lockstep: tools/tools.mk defines no SIM_RUN")
        write(os.path.join(work, "bench.f"), "\n".join(files) + "\n")
        return shlex.split(simulator.group(1)) + defines + ["-f", os.path.join(work, "bench.f"), "--top", top]
    obj = os.path.join(work, "obj")
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", top,
               "-Mdir", obj, "-j", str(jobs)] + defines + files
    log = os.path.join(work, "build.log")
    print("lockstep: verilating the patched and the unpatched RTL into %s" % obj, flush=True)
    with open(log, "w") as handle:
        if subprocess.call(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT) != 0:
            sys.exit("lockstep: build failed, see %s" % log)
    return [os.path.join(obj, "V" + top)]


def build(mutants, work, jobs):
    """Build the main bench on the mutant netlist and a reference copy with every mutant off"""
    os.makedirs(work, exist_ok=True)
    netlist = read(os.path.join(mutants, "mutated.v"))
    select = re.search(r"module signoff_select\(output \[(\d+):0\] on\);", netlist)
    if not select:
        sys.exit("lockstep: no mutant select in %s" % os.path.join(mutants, "mutated.v"))

    # Write the two netlists and the wrapper
    mutant = netlist.replace("module ibaneta_lq(", "module lq_mutant(", 1)
    reference = netlist.replace("module ibaneta_lq(", "module lq_reference(", 1)
    reference = reference.replace("signoff_select signoff_select (", "lq_reference_select signoff_select (", 1)
    reference += "\nmodule lq_reference_select(output [%s:0] on);\n  assign on = '0;\nendmodule\n" % select.group(1)
    write(os.path.join(work, "lq_mutant.v"), mutant)
    write(os.path.join(work, "lq_reference.v"), reference)
    write(os.path.join(work, "lq_lockstep.sv"), wrapper(netlist_ports(netlist)))

    # Take the mutants check's own build command, with this checkout and the three new files
    command = read(os.path.join(mutants, "bench0", "build.log.cmd")).strip()
    old_root, verilator = command.split(" && ", 1)
    old_root = old_root.replace("cd ", "", 1).strip()
    models = read(os.path.join(mutants, "bench0", "models.sv")).replace(old_root + "/", ROOT + "/")
    write(os.path.join(work, "models.sv"), models)
    arguments = []
    for word in shlex.split(verilator):
        if word == os.path.join(mutants, "mutated.v"):
            arguments += [os.path.join(work, name) for name in ("lq_mutant.v", "lq_reference.v", "lq_lockstep.sv")]
        elif word == os.path.join(mutants, "bench0", "models.sv"):
            arguments.append(os.path.join(work, "models.sv"))
        else:
            arguments.append(word.replace(old_root + "/", ROOT + "/").replace(old_root, ROOT))
    obj = os.path.join(work, "obj")
    arguments[arguments.index("--Mdir") + 1] = obj
    log = os.path.join(work, "build.log")
    make = ["make", "-s", "-C", obj, "-f", "Vbench.mk", "-j", str(jobs), "OPT_FAST=-O1", "OPT_GLOBAL=-O1", "OBJCACHE="]
    with open(log, "w") as handle:
        print("lockstep: verilating %s into %s" % (mutants, obj), flush=True)
        if subprocess.call(arguments, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT) != 0:
            sys.exit("lockstep: verilator failed, see %s" % log)
        print("lockstep: compiling with %d jobs" % jobs, flush=True)
        if subprocess.call(make, stdout=handle, stderr=subprocess.STDOUT) != 0:
            sys.exit("lockstep: compile failed, see %s" % log)
    return os.path.join(obj, "bench")


def run(bench, work, plusargs, period, mutant, patched=None):
    """One run of the main bench; returns the bench verdict, the edges compared and the mismatches"""
    name = "%s.%s" % (patched or "m%d" % mutant, plusargs.split()[0].split("=")[1])
    log = os.path.join(work, name + ".log")
    if patched is None:
        # Start both netlists from zero, so that flops without a reset agree
        arguments = [bench, "+verilator+seed+1", "+verilator+rand+reset+0"] + plusargs.split()
        arguments += ["+period_ns=%s" % period, "+signoff_mutant=%d" % mutant]
    elif bench[0].endswith("Vibaneta_lq_tb"):
        arguments = bench + plusargs.split() + ["+period_ns=%s" % period]
    else:
        seed = re.search(r"\+seed=(\d+)", plusargs).group(1)
        arguments = bench + ["--seed", seed] + plusargs.split() + ["+period_ns=%s" % period]
    start = time.time()
    with open(log, "w") as handle:
        subprocess.call(arguments, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, timeout=300)
    seconds = time.time() - start
    text = read(log)
    verdict = "PASS" if re.search(r"^BENCH PASS", text, re.M) else "FAIL"
    summary = re.search(r"LOCKSTEP compared (\d+) edges, (\d+) mismatches", text)
    shown = re.findall(r"^LOCKSTEP [\d.]+ ns .*$", text, re.M)
    first = shown[0] if shown else ""
    # A bench that stops on an error skips the final summary, so count the mismatches it printed
    if not summary:
        return name, verdict, None, len(shown), first, seconds
    return name, verdict, int(summary.group(1)), int(summary.group(2)), first, seconds


def compare_patched(bench, logs, runs, period, patched, expect_differ):
    """Every run on the patched copy beside the RTL; a run without its summary and with no mismatch fails"""
    failed = False
    differs = False
    for plusargs in runs:
        name, verdict, edges, mismatches, first, seconds = run(bench, logs, plusargs, period, 0, patched)
        if edges is None:
            print("lockstep: %s bench %s, stopped before the comparison summary, %d mismatches shown%s (%.1f s)"
                  % (name, verdict, mismatches, ", first: " + first if first else "", seconds), flush=True)
            failed = failed or mismatches == 0
            differs = differs or mismatches > 0
            continue
        if edges == 0:
            print("lockstep: %s compared no edge" % name, flush=True)
            failed = True
        differs = differs or mismatches > 0
        print("lockstep: %s bench %s, %d edges compared, %d mismatches%s (%.1f s)"
              % (name, verdict, edges, mismatches, ", first: " + first if first else "", seconds), flush=True)
    if differs != expect_differ:
        failed = True
    print("lockstep: %s %s the RTL at the ports" % (patched, "differs from" if differs else "matches"), flush=True)
    print("lockstep: %s" % ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--mutants", help="mutants folder of a sign-off level")
    parser.add_argument("--patch", help="in place of --mutants: compare a copy of the RTL with this patch applied")
    parser.add_argument("--four-state", action="store_true",
                        help="with --patch: run under the four-state simulator of tools/tools.mk, from X")
    parser.add_argument("--design", default="design.json", help="design description that gives the runs")
    parser.add_argument("--period", default="1.111", help="clk period in ns")
    parser.add_argument("--mutant", type=int, action="append", help="mutant number, may repeat")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "lockstep"), help="build and log folder")
    parser.add_argument("--logs", help="log folder, the build folder by default")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--no-build", action="store_true")
    parser.add_argument("--expect-differ", action="store_true",
                        help="pass only when every mutant differs from the reference in some run")
    args = parser.parse_args()

    work = os.path.abspath(args.work)
    if bool(args.mutants) == bool(args.patch) or bool(args.mutant) != bool(args.mutants):
        sys.exit("lockstep: give --mutants with --mutant, or --patch")
    if args.four_state and not args.patch:
        sys.exit("lockstep: --four-state needs --patch")
    with open(os.path.join(ROOT, args.design)) as handle:
        runs = json.load(handle)["bench"]["plusargs"]
    logs = os.path.abspath(args.logs) if args.logs else work
    if args.patch:
        patched = os.path.basename(args.patch).rsplit(".", 1)[0] + (".four_state" if args.four_state else "")
        bench = build_patched(args.patch, args.design, work, args.jobs, args.four_state)
        os.makedirs(logs, exist_ok=True)
        return compare_patched(bench, logs, runs, args.period, patched, args.expect_differ)

    mutants = os.path.abspath(args.mutants)
    bench = os.path.join(work, "obj", "bench") if args.no_build else build(mutants, work, args.jobs)
    os.makedirs(logs, exist_ok=True)

    # Run every run of the main bench with each mutant on
    failed = False
    for mutant in args.mutant:
        differs = False
        for plusargs in runs:
            name, verdict, edges, mismatches, first, seconds = run(bench, logs, plusargs, args.period, mutant)
            if edges is None:
                print("lockstep: %s bench %s, stopped before the comparison summary, %d mismatches shown%s (%.1f s)"
                      % (name, verdict, mismatches, ", first: " + first if first else "", seconds), flush=True)
                differs = differs or mismatches > 0
                if mismatches == 0:
                    failed = True
                continue
            if edges == 0:
                print("lockstep: %s compared no edge" % name, flush=True)
                failed = True
            differs = differs or mismatches > 0
            print("lockstep: %s bench %s, %d edges compared, %d mismatches%s (%.1f s)"
                  % (name, verdict, edges, mismatches, ", first: " + first if first else "", seconds), flush=True)
        if differs != args.expect_differ:
            failed = True
        print("lockstep: mutant %d %s the reference at the ports" % (mutant, "differs from" if differs else "matches"),
              flush=True)
    print("lockstep: %s" % ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
