#!/usr/bin/env python3
"""ECO 2 proof reports"""

import argparse
import json
import re
import sys

PHYSICAL_ONLY = re.compile(r"^\s*(FILLER|DECAP|TAPCELL)\w*\s", re.M)


def physical_only(path):
    with open(path, encoding="utf-8") as handle:
        return len(PHYSICAL_ONLY.findall(handle.read()))


def point_register(point):
    """The register of a compare point such as name$_SDFF_PP0_:data, or None for another point."""
    match = re.match(r"^(.*?)\$\w*:data$", point)
    return match.group(1) if match else None


class Judge:
    def __init__(self, report, golden, candidate):
        with open(report, encoding="utf-8") as handle:
            self.report = json.load(handle)
        self.golden = golden
        self.candidate = candidate
        self.failures = []

    def need(self, condition, message):
        if not condition:
            self.failures.append(message)

    def common_checks(self):
        report = self.report
        counted = report["counted"]
        self.need(counted["stores"][0] == counted["stores"][1], f"registers {counted['stores']}")

        # A report that found a difference has no pairing section, and there the compare points show the pairs
        registers = report.get("registers")
        if registers:
            self.need(registers["unpaired"] == [0, 0], f"unpaired registers {registers['unpaired']}")
            self.need(registers["paired"] == counted["stores"][0],
                      f"{registers['paired']} registers paired of {counted['stores']}")
        for design in report["designs"]:
            points = design["compare_points"]
            skipped = sum(points["skipped"].values())
            self.need(points["common"] == points["collected"] and not points["one_sided"] and not points["open"]
                      and not points["broken"] and not skipped and not points["cell_mismatch"],
                      f"{design['role']} compare points {json.dumps(points)}")

        # Only fill, decap and tap cells may be dropped, since they have no function
        expected = [physical_only(self.golden), physical_only(self.candidate)]
        self.need(counted["instances_dropped"] == expected,
                  f"instances dropped {counted['instances_dropped']}, fill, decap and tap cells {expected}")
        return report["designs"][0]["compare_points"]["collected"]

    def differing(self, complete):
        comparison = self.report["comparison"]
        diagnosis = self.report.get("diagnosis") or {}
        if complete:
            self.need(not comparison["differences_truncated"], "the list of differences was cut short")
            self.need(diagnosis.get("undecided") == 0, f"undecided points {diagnosis.get('undecided')}")
        points = {difference["golden"] for difference in comparison["differences"]}
        points |= {failing["golden"] for failing in diagnosis.get("failing", [])}
        return sorted(points)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("golden")
    parser.add_argument("candidate")
    parser.add_argument("--exit", type=int, required=True, help="the checker's exit status")
    parser.add_argument("--equal", action="store_true", help="every point must be proved equal")
    parser.add_argument("--differ", help="file of the registers whose next states, and only those, must differ")
    parser.add_argument("--expect-difference", action="append",
                        help="a difference must be found at a point matching this, once for each")
    arguments = parser.parse_args()

    judge = Judge(arguments.report, arguments.golden, arguments.candidate)
    report = judge.report
    print(f"eco2_report: verdict {report['verdict']}, exit {arguments.exit}, "
          f"{report['resources']['wall_s']:.1f} s")

    if arguments.equal:
        judge.need(arguments.exit == 0 and report["verdict"] == "EQUIVALENT" and report["end"] == "pass",
                   f"not proved equivalent: {report['verdict']} {report['why']}")
        if report["verdict"] == "EQUIVALENT":
            judge.need("register by register" in report["claim"], f"claim {report['claim']}")
        collected = judge.common_checks()
        print(f"eco2_report: {collected} compare points, {report['counted']['stores'][0]} registers")
        if report["claim"]:
            print(f"eco2_report: {report['claim']}")

    elif arguments.differ:
        with open(arguments.differ, encoding="utf-8") as handle:
            wanted = sorted(line.strip() for line in handle if line.strip())
        judge.need(arguments.exit == 1 and report["verdict"] == "NOT-EQUIVALENT",
                   f"expected a difference, got {report['verdict']} {report['why']}")
        collected = judge.common_checks()
        points = judge.differing(complete=True)
        registers = sorted(point_register(point) or point for point in points)
        judge.need(registers == wanted, f"points that differ {points}, expected the data of {wanted}")
        print(f"eco2_report: {collected} compare points, {len(points)} differ, none undecided:")
        for point in points:
            print(f"eco2_report:   {point}")

    elif arguments.expect_difference:
        judge.need(arguments.exit == 1 and report["verdict"] == "NOT-EQUIVALENT",
                   f"expected a difference, got {report['verdict']} {report['why']}")
        points = judge.differing(complete=False) if arguments.exit == 1 else []
        for pattern in arguments.expect_difference:
            judge.need(any(re.search(pattern, point) for point in points),
                       f"no point that differs matches {pattern}: {points}")
        for point in points:
            print(f"eco2_report:   differs {point}")

    else:
        parser.error("give --equal, --differ or --expect-difference")

    for failure in judge.failures:
        print(f"eco2_report: FAIL, {failure}")
    return 1 if judge.failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"eco2_report: FAIL, the report could not be read: {error!r}")
        sys.exit(1)
