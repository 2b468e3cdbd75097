#!/usr/bin/env python3
"""Idle power ratio of the standard cells"""

import argparse
import json
import os
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

CONFIG = "signoff/ibaneta_lq_power.toml"
LIMIT_PCT = 15.0

# Bench runs and their windows
WINDOWS = {
    "workload": ("test=workload,seed=11", "workload_start_ns", "workload_end_ns"),
    "idle": ("test=idle,seed=12", "idle_start_ns", "idle_end_ns"),
}


def measure(name, config, out_root, flow, jobs):
    run, start, end = WINDOWS[name]
    out = os.path.join(out_root, name)
    command = ["signoff", "run", config, "--only", "power", "--out", out, "-j", str(jobs),
               "-D", f"flow={flow}", "-D", f"power_run={run}", "-D", f"power_from={start}", "-D", f"power_to={end}"]
    with open(os.path.join(out_root, f"{name}.log"), "w") as log:
        subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, check=False)
    return os.path.join(out, "report.json")


def cell_power(report_path):
    # Take standard-cell power as the total less the register files
    with open(report_path) as handle:
        report = json.load(handle)
    figures = report.get("figures", {})
    if "power_mw" not in figures or "macro_power_mw" not in figures:
        raise SystemExit(f"idle_ratio: {report_path} has no power figures (verdict {report.get('verdict')})")
    return figures["power_mw"] - figures["macro_power_mw"], figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", default=CONFIG, help="power configuration of the level")
    parser.add_argument("--flow", default="build/flow", help="flow folder of the final layout")
    parser.add_argument("--out", default="build/signoff/idle_ratio")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--reports", nargs=2, metavar=("WORKLOAD", "IDLE"),
                        help="judge two existing report.json files instead of measuring")
    options = parser.parse_args()

    # Measure or read both runs
    if options.reports:
        workload_report, idle_report = options.reports
    else:
        os.makedirs(options.out, exist_ok=True)
        for name, (run, start, end) in WINDOWS.items():
            print(f"idle_ratio: measuring {name} power ({run}, {start} to {end})", flush=True)
        with ThreadPoolExecutor(2) as pool:
            futures = {name: pool.submit(measure, name, options.config, options.out, options.flow, options.jobs) for name in WINDOWS}
        workload_report, idle_report = futures["workload"].result(), futures["idle"].result()
    for path in (workload_report, idle_report):
        if not os.path.isfile(path):
            raise SystemExit(f"idle_ratio: no report at {path}")

    # Compare standard-cell power
    busy, busy_figures = cell_power(workload_report)
    idle, idle_figures = cell_power(idle_report)
    if busy <= 0:
        raise SystemExit(f"idle_ratio: workload standard-cell power is {busy:.4f} mW")
    ratio = 100.0 * idle / busy
    print(f"idle_ratio: workload {busy_figures['power_mw']:.3f} mW in all, {busy:.3f} mW in standard cells, "
          f"over {busy_figures.get('workload_ns', 0):.0f} ns")
    print(f"idle_ratio: idle {idle_figures['power_mw']:.3f} mW in all, {idle:.3f} mW in standard cells, "
          f"over {idle_figures.get('workload_ns', 0):.0f} ns")
    print(f"FIGURE idle_ratio_pct {ratio:.2f}")
    if ratio > LIMIT_PCT:
        print(f"idle_ratio: FAIL, {ratio:.2f}% is above {LIMIT_PCT:.0f}%")
        return 1
    print(f"idle_ratio: PASS, {ratio:.2f}% is at most {LIMIT_PCT:.0f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
