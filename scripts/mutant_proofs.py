#!/usr/bin/env python3
"""What the sign-off's mutant proofs did, read from a run's mutants folder"""

import argparse
import csv
import os
import re
import sys


def last_time(text):
    times = re.findall(r"(\d+\.\d+) sec", text)
    return float(times[-1]) if times else None


def proof_outcome(path):
    """The verdict that a log states, or how far it got before it stopped"""
    if not os.path.isfile(path):
        return None
    text = open(path, errors="replace").read()
    command = open(path + ".cmd", errors="replace").read() if os.path.isfile(path + ".cmd") else ""
    cap = re.search(r"--cpu=(\d+)", command)
    cap_text = f"CPU cap {cap.group(1)} s" if cap else "no CPU cap found"
    if re.search(r"^(Networks are equivalent|UNSATISFIABLE)", text, re.M):
        verdict = "no difference"
    elif "Property proved" in text:
        verdict = "difference dies"
    elif re.search(r"^Output 0 of", text, re.M):
        verdict = "difference may show at an output"
    elif re.search(r"^Output 1 of", text, re.M):
        verdict = "difference goes on"
    elif re.search(r"^SATISFIABLE", text, re.M) or "Networks are NOT EQUIVALENT" in text:
        verdict = "differs"
    else:
        seconds = last_time(text)
        verdict = "undecided" + (f", last progress at {seconds:.1f} s" if seconds is not None else "")
    return f"{verdict} ({cap_text})"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mutants", help="the run's mutants folder (build/signoff/NAME/mutants)")
    parser.add_argument("--all", action="store_true", help="list caught mutants too")
    options = parser.parse_args()

    table = os.path.join(options.mutants, "mutants.csv")
    proofs = os.path.join(options.mutants, "proofs")
    if not os.path.isfile(table):
        sys.exit(f"mutant_proofs: no {table}")
    if not os.path.isdir(proofs):
        sys.exit(f"mutant_proofs: no proofs folder in {options.mutants}")

    # List each mutant that a proof was tried on
    rows = list(csv.DictReader(open(table)))
    tried = 0
    for row in rows:
        number = row["number"]
        kinds = {
            "equivalence": proof_outcome(os.path.join(proofs, f"proof{number}.log")),
            "spread": proof_outcome(os.path.join(proofs, f"spread{number}.log")),
            "spread without assumptions": proof_outcome(os.path.join(proofs, f"spread{number}_strict.log")),
        }
        if row["verdict"] == "caught" and not options.all:
            continue
        found = {kind: outcome for kind, outcome in kinds.items() if outcome}
        tried += bool(found)
        print(f"mutant {number} ({row['draw']}): {row['verdict']}; {row['change']}")
        for kind, outcome in found.items():
            print(f"    {kind}: {outcome}")
        if not found:
            print("    no proof log")
    print(f"mutant_proofs: {len(rows)} mutants in the table, {tried} listed with a proof log")


if __name__ == "__main__":
    main()
