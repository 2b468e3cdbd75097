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
# The clk period plusarg, set from the design description
PERIOD = None
# Simulator command of tools/tools.mk, another for a netlist
SIMULATOR = "SIM_RUN"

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

# Keep equal to the extra bench of the sign-off configuration
GATE_RUNS = [
    "+test=idle +seed=21",
    "+test=latency +seed=22",
    "+test=reset +seed=23",
    "+test=gating +seed=24",
]
GATE_CHECK_FILE = "tb/lq_gating_check.sv"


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


def period_plusarg():
    """The period of the design description's first clock (clk), as the sign-off command gives it to the bench"""
    with open(os.path.join(ROOT, DESIGN)) as handle:
        clock = json.load(handle)["clocks"][0]
    return f"+period_ns={clock['period_ns']:g}"


def seed_list(text):
    """Seeds from a list such as 1-60 or 3,21,40-45"""
    seeds = []
    for part in text.split(","):
        first, _, last = part.partition("-")
        seeds += range(int(first), int(last or first) + 1)
    return seeds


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


def simulator_command(name="SIM_RUN"):
    with open(os.path.join(ROOT, "tools", "tools.mk")) as handle:
        for line in handle:
            match = re.match(rf"\s*{name}\s*=\s*(.+)", line)
            if match:
                return shlex.split(match.group(1))
    sys.exit(f"tools/tools.mk defines no {name}")


def netlist_files(netlist):
    """Cell models for a gate-level netlist: the kit's models, with the project's clock gate model in place of the
    kit's, and copies renamed for every other threshold voltage that the netlist uses"""
    kit = os.environ.get("FLOW_HOME")
    if not kit:
        sys.exit("--netlist needs FLOW_HOME, whose asap7 platform holds the cell models")
    cells = os.path.join(kit, "platforms", "asap7", "verilog", "stdcell")
    sources = sorted(os.path.join(cells, name) for name in os.listdir(cells) if re.match(r"asap7sc7p5t_.*_RVT_.*\.v$", name))
    if len(sources) != 5:
        sys.exit(f"expected five RVT cell model files in {cells}, found {len(sources)}")
    with open(netlist) as handle:
        used = set(re.findall(r"^\s*\w+_ASAP7_75t_(\w+)\s", handle.read(), re.M))
    if not used <= {"R", "L", "SL"}:
        sys.exit(f"{netlist} uses cells of unknown threshold voltages: {sorted(used - {'R', 'L', 'SL'})}")
    text = []
    modules = []
    for source in sources:
        with open(source) as handle:
            content = handle.read()
        # Drop the kit's clock gate model, which the project's model replaces
        content, count = re.subn(r"module ICGx1_ASAP7_75t_R \(.*?\nendmodule", "", content, flags=re.S)
        if source.endswith(("SEQ_RVT_TT_220101.v",)) and count != 1:
            sys.exit(f"no ICGx1_ASAP7_75t_R model found in {source}")
        text.append(content)
        modules += re.findall(r"^module \w+_ASAP7_75t_R\b.*?^endmodule", content, flags=re.S | re.M)
    for suffix in sorted(used - {"R"}):
        text.append("`timescale 1ns/10ps\n`celldefine\n")
        text += [re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", module) + "\n" for module in modules]
        text.append("`endcelldefine\n")
        with open(os.path.join(ROOT, "models", "ICGx1_ASAP7_75t_R.v")) as handle:
            text.append(handle.read().replace("ICGx1_ASAP7_75t_R", f"ICGx1_ASAP7_75t_{suffix}"))
    # Stub the physical cells of a routed netlist, which have no signal pins and no model
    with open(netlist) as handle:
        instantiated = set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", handle.read(), re.M))
    defined = set(re.findall(r"^module (\w+)", "\n".join(text), re.M))
    missing = sorted(instantiated - defined)
    physical = [name for name in missing if re.match(r"(TAPCELL|FILLER|DECAP)", name)]
    if len(physical) != len(missing):
        sys.exit(f"{netlist} uses cells with no model: {sorted(set(missing) - set(physical))}")
    text += [f"module {name} ();\nendmodule\n" for name in physical]
    library = os.path.join(BUILD, "cell_models.v")
    with open(library, "w") as handle:
        handle.write("\n".join(text))
    print(f"cell models for {', '.join(sorted(used))} cells in {library}", flush=True)
    return [library, os.path.abspath(netlist)]


def patched_copy(files, patch):
    # Patch a copy of the design and the bench in the build folder, so that neither is ever changed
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


# Parts of the unknown-value check, as its first error line names them
UNKNOWN_PARTS = {
    "ready": ["rt", "fl", "cl", "al", "wb", "st", "sn", "rrq", "rrs"],
    "count": ["cr0", "cr1"],
    "rp_ack": ["rp_ack"],
}


def unknown_part(line):
    """The part of the unknown-value check that an ERROR line names, or None for another error"""
    message = line.split(": ", 1)[1] if ": " in line else ""
    if re.match(r"unknown (rrq|cl[01]) field while", message):
        return "field"
    if message.startswith("rp_ack unknown at an edge of rp_clk"):
        return "rp_ack"
    if not message.startswith("unknown control output"):
        return None
    values = dict(re.findall(r"(\w+) ([01xzXZ]+)(?= |$)", message.split(": ", 1)[1]))
    if set(values) != {name for names in UNKNOWN_PARTS.values() for name in names}:
        sys.exit(f"cannot read the unknown-value line: {line}")
    parts = [part for part, names in UNKNOWN_PARTS.items() if any(re.search("[xzXZ]", values[name]) for name in names)]
    return parts[0] if len(parts) == 1 else "+".join(parts)


def expected_failure(output, args):
    """Whether a run failed in the way --expect-fail and its options ask, with the reason"""
    lines = [line for line in output.splitlines() if line.strip() and not line.startswith("- ")]
    if not any("entries per thread" in line for line in lines):
        return False, "the bench never started"
    if any("watchdog expired" in line for line in lines):
        return False, "the watchdog ended the run"
    verdicts = [line.strip() for line in lines if "BENCH PASS" in line or "BENCH FAIL" in line]
    if not verdicts or "BENCH FAIL" not in verdicts[-1] or lines[-1].strip() == "BENCH PASS":
        return False, "the run does not end on BENCH FAIL"
    if "BENCH PASS" in verdicts and not args.after_pass:
        return False, "it printed BENCH PASS before failing"
    failures = [line for line in lines if line.startswith("ERROR") or line.startswith("BENCH FAIL")]
    if not failures:
        return False, "no line starts with ERROR or BENCH FAIL"
    errors = [line for line in lines if line.startswith("ERROR edge")]
    if args.expect_error:
        if not re.search(args.expect_error, failures[0]):
            return False, f"the first failure does not match '{args.expect_error}': {failures[0]}"
    elif not errors:
        return False, "no ERROR line from the bench"
    if args.expect_part:
        part = unknown_part(errors[0]) if errors else None
        if part != args.expect_part:
            return False, f"the first error names part {part}, not {args.expect_part}: {errors[0] if errors else ''}"
    return True, f"{'after BENCH PASS, ' if 'BENCH PASS' in verdicts else 'no BENCH PASS, '}ends on {verdicts[-1][:100]}"


def run_all(binary, selected, trace):
    results = []
    failed = []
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
        if not passed:
            failed.append(name)
    print(f"{sum(results)} of {len(results)} runs passed, {total:.1f} s of simulation in all")
    if failed:
        print("failed: " + " ".join(failed))
    return all(results)


def four_state_command(file_list, top, plusargs, trace):
    seed = re.search(r"\+seed=(\d+)", plusargs)
    command = simulator_command(SIMULATOR) + [f"-D{define}" for define in design_defines()]
    command += ["-f", file_list, "--top", top, "--seed", seed.group(1) if seed else "1"]
    return command + plusargs.split() + (["+trace"] if trace else []) + [PERIOD]


def run_all_four_state(file_list, top, selected, trace):
    # Compile and run each run on its own, since the simulator builds as it runs
    print(" ".join(four_state_command(file_list, top, selected[0], trace)), "...", flush=True)
    results = []
    total = 0.0
    for index, plusargs in enumerate(selected, 1):
        name = run_name(plusargs)
        start = time.time()
        result = subprocess.run(four_state_command(file_list, top, plusargs, trace), cwd=ROOT,
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        seconds = time.time() - start
        total += seconds
        with open(os.path.join(BUILD, name + ".four_state.log"), "w") as log:
            log.write(result.stdout)
        passed = judge(result.stdout, result.returncode)
        print(f"[{index}/{len(selected)}] {name}: {'PASS' if passed else 'FAIL'} in {seconds:.1f} s, four-state",
              flush=True)
        if not passed:
            errors = [line for line in result.stdout.splitlines()
                      if line.startswith("ERROR") or "BENCH FAIL" in line or line.startswith("%")]
            for line in errors[:3] or result.stdout.splitlines()[-3:]:
                print("    " + line)
            if len(errors) > 3:
                print(f"    ... {len(errors) - 3} more error lines in {name}.four_state.log")
        results.append((name, passed))
    failed = [name for name, passed in results if not passed]
    print(f"{len(results) - len(failed)} of {len(results)} runs passed in four-state simulation, "
          f"{total:.1f} s in all")
    if failed:
        print("failed: " + " ".join(failed))
    return not failed


def judge_expected(output, passed, args):
    # Count only a failure that the bench reports, not a compile error, a crash or a time-out
    if passed:
        print("expected a failure that the bench reports, but the run passed")
        return False
    found, reason = expected_failure(output, args)
    if not found:
        print(f"expected a failure that the bench reports, but {reason}")
        return False
    print(f"the run failed as expected ({reason})")
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", help="run only this test name (the value of +test)")
    parser.add_argument("--seed", type=int, help="seed for --run")
    parser.add_argument("--seeds", type=seed_list, metavar="LIST",
                        help="with --run: run it once for each seed of a list such as 1-60, on one build")
    parser.add_argument("--trace", action="store_true", help="print one TRACE line per port transfer")
    parser.add_argument("--four-state", action="store_true",
                        help="run the selected runs, or every run, under the four-state simulator of tools/tools.mk")
    parser.add_argument("--no-build", action="store_true", help="reuse the last build")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--build-dir", help="build and log folder instead of build/bench")
    parser.add_argument("--design", default="design.json",
                        help="design description whose files and defines to take (design_96.json for the derivative)")
    parser.add_argument("--gate-checks", action="store_true",
                        help=f"add {GATE_CHECK_FILE} and run the extra bench's four runs")
    parser.add_argument("--patch", help="run on a copy of the design and the bench with this patch applied")
    parser.add_argument("--expect-fail", action="store_true",
                        help="with --run: pass only if the bench reports an error and fails the run")
    parser.add_argument("--expect-error", metavar="REGEX",
                        help="with --expect-fail: the first ERROR or BENCH FAIL line must match REGEX")
    parser.add_argument("--expect-part", choices=["ready", "count", "rp_ack", "field"],
                        help="with --expect-fail: the first ERROR line must come from this part of the unknown-value "
                             "check, and from no other")
    parser.add_argument("--after-pass", action="store_true",
                        help="with --expect-fail: accept a BENCH FAIL line that follows BENCH PASS")
    parser.add_argument("--netlist", metavar="NETLIST",
                        help="with --four-state: run on this gate-level netlist, with the kit's cell models, in place "
                             "of the RTL")
    parser.add_argument("--quick-build", action="store_true",
                        help="compile the C++ without optimisation: faster to build, slower to run")
    args = parser.parse_args()

    global BUILD, DESIGN, PERIOD, SIMULATOR
    DESIGN = args.design
    PERIOD = period_plusarg()
    if args.build_dir:
        BUILD = os.path.abspath(args.build_dir)
    os.makedirs(BUILD, exist_ok=True)
    top, files = design_files()
    runs = RUNS
    if args.gate_checks:
        files.insert(files.index(BENCH_FILES[-1]) + 1, GATE_CHECK_FILE)
        runs = GATE_RUNS
    selected = runs
    if args.run:
        selected = [plusargs for plusargs in runs if f"+test={args.run} " in plusargs + " "]
        if not selected:
            sys.exit(f"no run named {args.run}")
        if args.seed is not None:
            selected = [f"+test={args.run} +seed={args.seed}"]
        if args.seeds:
            selected = [f"+test={args.run} +seed={seed}" for seed in args.seeds]
    elif args.seeds:
        sys.exit("--seeds needs --run")

    if (args.expect_error or args.expect_part or args.after_pass) and not args.expect_fail:
        sys.exit("--expect-error, --expect-part and --after-pass need --expect-fail")
    if args.expect_fail and len(selected) != 1:
        sys.exit("--expect-fail needs --run")
    if args.patch and args.no_build and not args.four_state:
        sys.exit("--patch needs a build")
    if args.netlist:
        if not args.four_state or args.gate_checks or args.patch:
            sys.exit("--netlist needs --four-state, and takes neither --gate-checks nor --patch")
        if not os.path.isfile(args.netlist):
            sys.exit(f"no netlist {args.netlist}")
        with open(os.path.join(ROOT, DESIGN)) as handle:
            rtl = set(json.load(handle)["files"])
        files = [name for name in files if name not in rtl] + netlist_files(args.netlist)
        SIMULATOR = "SIM_NETLIST_RUN"
    if args.patch:
        files = patched_copy(files, args.patch)
    if args.four_state:
        file_list = os.path.join(BUILD, "bench.f")
        with open(file_list, "w") as handle:
            handle.write("\n".join(files) + "\n")
        if len(selected) > 1:
            sys.exit(0 if run_all_four_state(file_list, top, selected, args.trace) else 1)
        command = four_state_command(file_list, top, selected[0], args.trace)
        print(" ".join(command), flush=True)
        result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        sys.stdout.write(result.stdout)
        passed = judge(result.stdout, result.returncode)
        if not args.expect_fail:
            sys.exit(0 if passed else 1)

        sys.exit(0 if judge_expected(result.stdout, passed, args) else 1)

    binary = os.path.join(BUILD, "obj", "V" + top)
    if not args.no_build:
        binary = build(top, files, args.jobs, args.quick_build)
    if not args.expect_fail:
        sys.exit(0 if run_all(binary, selected, args.trace) else 1)

    arguments = [binary] + selected[0].split() + (["+trace"] if args.trace else []) + [PERIOD]
    print(" ".join(arguments), flush=True)
    result = subprocess.run(arguments, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(os.path.join(BUILD, run_name(selected[0]) + ".log"), "w") as log:
        log.write(result.stdout)
    sys.stdout.write(result.stdout)
    sys.exit(0 if judge_expected(result.stdout, judge(result.stdout, result.returncode), args) else 1)


if __name__ == "__main__":
    main()
