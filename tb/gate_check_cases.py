#!/usr/bin/env python3
"""Break one clock gate enable at a time in a copy of the RTL, and expect the gate checks to fail."""

import argparse
import json
import os
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

RUNS = [
    "+test=idle +seed=21",
    "+test=latency +seed=22",
    "+test=reset +seed=23",
    "+test=gating +seed=24",
]

# Flags read once at start, so that one build holds every case, placed before these lines
FLAGS = {
    "lq_clock_control.sv": ("  logic open_all;", ["store_open", "snoop_shut", "slice_shut", "retire_open"]),
    "lq_datapath.sv": ("  assign wb_ready = ready_q", ["port_open", "port_shut", "check_open", "read_both", "read_swap",
                                                      "read_twice", "read_once"]),
    "lq_register_file.sv": ("  logic                        counter_clk;", ["counter_open"]),
}

# Case, file, text and its broken form
CASES = [
    ("store_open", "lq_clock_control.sv",
     "assign store_enable = open_all | ~empty[0] | ~empty[1];",
     "assign store_enable = open_all | ~empty[0] | ~empty[1] | bad_store_open;"),
    ("snoop_shut", "lq_clock_control.sv",
     "assign snoop_enable = open_all | ~empty[0] | ~empty[1];",
     "assign snoop_enable = (open_all | ~empty[0] | ~empty[1]) & ~(bad_snoop_shut & ~empty[0]);"),
    ("slice_shut", "lq_clock_control.sv",
     "assign slice_enable[1] = open_all | ~empty[1] | flush_pending[1];",
     "assign slice_enable[1] = open_all | ~empty[1] | (flush_pending[1] & ~bad_slice_shut);"),
    ("retire_open", "lq_clock_control.sv",
     "assign retire_enable[1] = open_all | ~empty[1] | reread_busy[1];",
     "assign retire_enable[1] = open_all | ~empty[1] | reread_busy[1] | bad_retire_open;"),
    ("port_open", "lq_datapath.sv",
     ".enable      (wb_valid[p] | port_valid[p] | buffer_valid[p] | gate_override),",
     ".enable      (wb_valid[p] | port_valid[p] | (buffer_valid[p] & ~(bad_port_shut & p == 1)) | gate_override"
     " | (bad_port_open & p == 2)),"),
    ("check_open", "lq_datapath.sv",
     ".enable      (check_state[0] != CHECK_IDLE || check_state[1] != CHECK_IDLE || gate_override),",
     ".enable      (check_state[0] != CHECK_IDLE || check_state[1] != CHECK_IDLE || gate_override || bad_check_open),"),
    ("read_both", "lq_datapath.sv",
     "bank_read_enable[t * BANKS + b] = (read_launch[t] | candidate[t]) && target_bank[t] == SELECT_BITS'(b);",
     "bank_read_enable[t * BANKS + b] = (read_launch[t] | (candidate[t] & ~(bad_read_once & t == 0))"
     " | (bad_read_twice && t == 1 && check_state[t] == CHECK_SENT))"
     " && ((target_bank[t] == SELECT_BITS'(b)) != (bad_read_swap && t == 0) || (bad_read_both && t == 0));"),
    ("counter_open", "lq_register_file.sv",
     "write_strobe || !rst_sync_n || gate_override),",
     "write_strobe || !rst_sync_n || gate_override || bad_counter_open),"),
]

# Cases that share an edit above
EXTRA_CASES = ["port_shut", "read_swap", "read_twice", "read_once"]


def prepare(work):
    rtl = os.path.join(work, "rtl")
    shutil.rmtree(rtl, ignore_errors=True)
    shutil.copytree(os.path.join(ROOT, "rtl"), rtl)
    for name, (anchor, flags) in FLAGS.items():
        path = os.path.join(rtl, name)
        text = open(path).read()
        declarations = "".join(f'  bit bad_{flag} = $test$plusargs("bad={flag}");\n' for flag in flags)
        if anchor not in text:
            sys.exit(f"{name}: no line '{anchor.strip()}' to place the flags before")
        text = text.replace(anchor, declarations + anchor, 1)
        open(path, "w").write(text)
    for case, name, old, new in CASES:
        path = os.path.join(rtl, name)
        text = open(path).read()
        if text.count(old) != 1:
            sys.exit(f"{case}: '{old}' is not found exactly once in {name}")
        open(path, "w").write(text.replace(old, new))
    return rtl


def build(work, rtl, jobs, design_file):
    with open(os.path.join(ROOT, design_file)) as handle:
        design = json.load(handle)
    sources = [os.path.join(rtl, os.path.basename(path)) for path in design["files"]]
    bench = list(design["bench"]["files"]) + ["tb/lq_gating_check.sv"]
    defines = design.get("defines") or {}
    if isinstance(defines, dict):
        defines = [f"{name}={value}" for name, value in defines.items()]
    obj = os.path.join(work, "obj")
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-j", str(jobs),
               "--top-module", design["bench"]["top"], "-Mdir", obj] + [f"-D{define}" for define in defines] + \
        ["models/ICGx1_ASAP7_75t_R.v"] + bench + sources
    print("building the bench on the broken copy of the RTL ...", flush=True)
    start = time.time()
    with open(os.path.join(work, "build.log"), "w") as log:
        if subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            sys.exit(f"build failed, see {os.path.join(work, 'build.log')}")
    print(f"built in {time.time() - start:.0f} s", flush=True)
    return os.path.join(obj, "V" + design["bench"]["top"])


def run(binary, plusargs, case, work):
    arguments = [binary] + plusargs.split() + ([f"+bad={case}"] if case else []) + ["+period_ns=1.111"]
    result = subprocess.run(arguments, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    name = (case or "none") + "_" + plusargs.split()[0].split("=")[1]
    with open(os.path.join(work, name + ".log"), "w") as log:
        log.write(result.stdout)
    lines = [line for line in result.stdout.splitlines() if line.strip() and not line.startswith("- ")]
    failure = next((line for line in lines if line.startswith("BENCH FAIL")), "")
    passed = result.returncode == 0 and lines and lines[-1] == "BENCH PASS" and not failure
    # The end-of-run guards reach the verdict through the bench, as one of its ERROR lines
    guard = next((line for line in lines if line.startswith("ERROR") and "gate check" in line), "")
    if guard and "gate check" not in failure:
        failure = guard
    return passed, failure


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "gate_check_cases"))
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--no-build", action="store_true", help="reuse the last build")
    parser.add_argument("--design", default="design.json",
                        help="design description whose files and defines to take (design_96.json for the derivative)")
    args = parser.parse_args()

    # The tools run in the tree's root, which is not the current folder for a patched copy of the tree
    args.work = os.path.abspath(args.work)
    os.makedirs(args.work, exist_ok=True)
    binary = os.path.join(args.work, "obj", "Vibaneta_lq_tb")
    if not args.no_build:
        binary = build(args.work, prepare(args.work), args.jobs, args.design)

    good = True
    for plusargs in RUNS:
        passed, failure = run(binary, plusargs, None, args.work)
        print(f"no case, {plusargs}: {'PASS' if passed else 'FAIL ' + failure}", flush=True)
        good &= passed
    for case in [entry[0] for entry in CASES] + EXTRA_CASES:
        caught = []
        for plusargs in RUNS:
            passed, failure = run(binary, plusargs, case, args.work)
            if "gate check" in failure:
                caught.append(plusargs.split()[0].split("=")[1])
                if len(caught) == 1:
                    print(f"{case}: {failure}", flush=True)
        print(f"{case}: {'caught by ' + ', '.join(caught) if caught else 'NOT CAUGHT'}", flush=True)
        good &= bool(caught)
    print("every case caught and every run clean" if good else "GATE CHECK CASES FAILED")
    sys.exit(0 if good else 1)


if __name__ == "__main__":
    main()
