#!/usr/bin/env python3
"""Build the testbench once and run every run, or run one run under the four-state simulator."""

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
BUILD = os.path.join(ROOT, "build", "bench")
# Design description: design.json for the 64-entry block, design_96.json for the derivative
DESIGN = "design.json"

# Keep equal to the bench plusargs of design.json
RUNS = [
    "+test=random +seed=1",
    "+test=conflict +seed=2",
    "+test=ordering +seed=3",
    "+test=retire +seed=4",
    "+test=flush +seed=5",
    "+test=capacity +seed=6",
    "+test=ecc_registers +seed=7",
    "+test=reset +seed=8",
    "+test=gating +seed=9",
    "+test=latency +seed=10",
    "+test=workload +seed=11",
    "+test=idle +seed=12",
]

PERIOD = "+period_ns=1.111"


# Keep equal to the bench files of design.json
BENCH_FILES = [
    "models/fakeregfile_32x46.v",
    "tb/lq_tb_pkg.sv",
    "tb/lq_env.sv",
    "tb/ibaneta_lq_tb.sv",
]


def design_defines():
    """The design description's defines, as the sign-off command gives them to the RTL and the bench"""
    with open(os.path.join(ROOT, DESIGN)) as handle:
        defines = json.load(handle).get("defines") or {}
    if isinstance(defines, dict):
        return [f"{name}={value}" for name, value in defines.items()]
    return list(defines)


def design_files():
    with open(os.path.join(ROOT, DESIGN)) as handle:
        design = json.load(handle)
    bench = design["bench"]
    if list(bench["files"]) != BENCH_FILES:
        print(f"note: {DESIGN} lists other bench files than this script")
    if bench.get("plusargs") and list(bench["plusargs"]) != RUNS:
        print(f"note: {DESIGN} lists other bench runs than this script")
    files = BENCH_FILES + list(design["files"])
    # The clock-gate wrapper may instantiate the kit cell, whose model sits beside the register-file model
    cell_model = "models/ICGx1_ASAP7_75t_R.v"
    if os.path.exists(os.path.join(ROOT, cell_model)):
        files.insert(0, cell_model)
    return bench["top"], files


def simulator_command():
    with open(os.path.join(ROOT, "tools", "tools.mk")) as handle:
        for line in handle:
            match = re.match(r"\s*SIM_RUN\s*=\s*(.+)", line)
            if match:
                return shlex.split(match.group(1))
    sys.exit("tools/tools.mk defines no SIM_RUN")


def patched_copy(files, patch):
    # Patch a copy in the build folder, so that rtl/ is never changed
    copy = os.path.join(BUILD, "patched")
    shutil.rmtree(copy, ignore_errors=True)
    for name in files:
        target = os.path.join(copy, name)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copy2(os.path.join(ROOT, name), target)
    print(f"applying {patch} to a copy of the design in {copy}", flush=True)
    result = subprocess.run(["patch", "-p1", "--batch", "--forward", "-d", copy, "-i", os.path.abspath(patch)],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    sys.stdout.write(result.stdout)
    if result.returncode != 0:
        sys.exit(f"the patch {patch} does not apply")
    return [os.path.join(copy, name) for name in files]


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def build(top, files, jobs, quick):
    obj = os.path.join(BUILD, "obj")
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", top, "-Mdir", obj, "-j", str(jobs)] + \
        [f"-D{define}" for define in design_defines()] + files
    if quick:
        command[1:1] = ["-CFLAGS", "-O0"]
    print("building the bench:", " ".join(command[:8]), "...", flush=True)
    start = time.time()
    with open(os.path.join(BUILD, "build.log"), "w") as log:
        result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.exit(f"build failed, see {os.path.join(BUILD, 'build.log')}")
    print(f"built in {time.time() - start:.0f} s", flush=True)
    return os.path.join(obj, "V" + top)


def judge(output, returncode):
    # Lines that start with "- " are the simulator's own closing report
    lines = [line for line in output.splitlines() if line.strip() and not line.startswith("- ")]
    if returncode != 0 or not lines or lines[-1].strip() != "BENCH PASS":
        return False
    return not any("BENCH FAIL" in line for line in lines)


def run_all(binary, selected, trace):
    results = []
    total = 0.0
    for index, plusargs in enumerate(selected, 1):
        name = run_name(plusargs)
        arguments = [binary] + plusargs.split() + (["+trace"] if trace else []) + [PERIOD]
        start = time.time()
        result = subprocess.run(arguments, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        seconds = time.time() - start
        total += seconds
        with open(os.path.join(BUILD, name + ".log"), "w") as log:
            log.write(result.stdout)
        passed = judge(result.stdout, result.returncode)
        figures = [line for line in result.stdout.splitlines() if line.startswith("FIGURE")]
        print(f"[{index}/{len(selected)}] {name}: {'PASS' if passed else 'FAIL'} in {seconds:.1f} s", flush=True)
        for line in figures:
            print("    " + line)
        if not passed:
            for line in result.stdout.splitlines():
                if line.startswith("ERROR") or "BENCH FAIL" in line or line.startswith("%"):
                    print("    " + line)
        results.append(passed)
    print(f"{sum(results)} of {len(results)} runs passed, {total:.1f} s of simulation in all")
    return all(results)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", help="run only this test name (the value of +test)")
    parser.add_argument("--seed", type=int, help="seed for --run")
    parser.add_argument("--trace", action="store_true", help="print one TRACE line per port transfer")
    parser.add_argument("--four-state", action="store_true",
                        help="run the selected run under the four-state simulator of tools/tools.mk")
    parser.add_argument("--no-build", action="store_true", help="reuse the last build")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--build-dir", help="build and log folder instead of build/bench")
    parser.add_argument("--design", default="design.json",
                        help="design description whose files and defines to take (design_96.json for the derivative)")
    parser.add_argument("--patch", help="with --four-state: run on a copy of the design with this patch applied")
    parser.add_argument("--expect-fail", action="store_true",
                        help="with --four-state: pass only if the bench reports an error and fails the run")
    parser.add_argument("--quick-build", action="store_true",
                        help="compile the C++ without optimisation: faster to build, slower to run")
    args = parser.parse_args()

    global BUILD, DESIGN
    DESIGN = args.design
    if args.build_dir:
        BUILD = os.path.abspath(args.build_dir)
    os.makedirs(BUILD, exist_ok=True)
    top, files = design_files()
    selected = RUNS
    if args.run:
        selected = [plusargs for plusargs in RUNS if f"+test={args.run} " in plusargs + " "]
        if not selected:
            sys.exit(f"no run named {args.run}")
        if args.seed is not None:
            selected = [f"+test={args.run} +seed={args.seed}"]

    if (args.patch or args.expect_fail) and not args.four_state:
        sys.exit("--patch and --expect-fail need --four-state")
    if args.four_state:
        if len(selected) != 1:
            sys.exit("--four-state needs --run")
        if args.patch:
            with open(os.path.join(ROOT, DESIGN)) as handle:
                design_list = list(json.load(handle)["files"])
            patched = patched_copy(design_list, args.patch)
            files = [patched[design_list.index(name)] if name in design_list else name for name in files]
        file_list = os.path.join(BUILD, "bench.f")
        with open(file_list, "w") as handle:
            handle.write("\n".join(files) + "\n")
        seed = re.search(r"\+seed=(\d+)", selected[0])
        command = simulator_command() + [f"-D{define}" for define in design_defines()]
        command += ["-f", file_list, "--top", top, "--seed", seed.group(1) if seed else "1"]
        command += selected[0].split() + (["+trace"] if args.trace else []) + [PERIOD]
        print(" ".join(command), flush=True)
        result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        sys.stdout.write(result.stdout)
        passed = judge(result.stdout, result.returncode)
        if not args.expect_fail:
            sys.exit(0 if passed else 1)

        # Count only a failure that the bench reports, not a compile error, a crash or a time-out
        lines = result.stdout.splitlines()
        found = any(line.startswith("ERROR edge") for line in lines) and any("BENCH FAIL" in line for line in lines)
        started = any("entries per thread" in line for line in lines)
        watchdog = any("watchdog expired" in line for line in lines)
        if passed or not found or not started or watchdog:
            print("expected a failure that the bench reports, but the run " + ("passed" if passed else "failed otherwise"))
            sys.exit(1)
        print("the run failed as expected")
        sys.exit(0)

    binary = os.path.join(BUILD, "obj", "V" + top)
    if not args.no_build:
        binary = build(top, files, args.jobs, args.quick_build)
    sys.exit(0 if run_all(binary, selected, args.trace) else 1)


if __name__ == "__main__":
    main()
