#!/usr/bin/env python3
"""Mutant netlist against its own reference, port by port"""

import argparse
import json
import os
import re
import shlex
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


def run(bench, work, plusargs, period, mutant):
    """One run of the main bench; returns the bench verdict, the edges compared and the mismatches"""
    name = "m%d.%s" % (mutant, plusargs.split()[0].split("=")[1])
    log = os.path.join(work, name + ".log")
    # Start both netlists from zero, so that flops without a reset agree
    arguments = [bench, "+verilator+seed+1", "+verilator+rand+reset+0"] + plusargs.split()
    arguments += ["+period_ns=%s" % period, "+signoff_mutant=%d" % mutant]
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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--mutants", required=True, help="mutants folder of a sign-off level")
    parser.add_argument("--design", default="design.json", help="design description that gives the runs")
    parser.add_argument("--period", default="1.111", help="clk period in ns")
    parser.add_argument("--mutant", type=int, action="append", required=True, help="mutant number, may repeat")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "lockstep"), help="build and log folder")
    parser.add_argument("--logs", help="log folder, the build folder by default")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--no-build", action="store_true")
    parser.add_argument("--expect-differ", action="store_true",
                        help="pass only when every mutant differs from the reference in some run")
    args = parser.parse_args()

    mutants = os.path.abspath(args.mutants)
    work = os.path.abspath(args.work)
    bench = os.path.join(work, "obj", "bench") if args.no_build else build(mutants, work, args.jobs)
    logs = os.path.abspath(args.logs) if args.logs else work
    os.makedirs(logs, exist_ok=True)
    with open(os.path.join(ROOT, args.design)) as handle:
        runs = json.load(handle)["bench"]["plusargs"]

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
