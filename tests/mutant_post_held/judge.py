#!/usr/bin/env python3
# ============================================================================
# judge.py : verdict of the lockstep runs of the defer mutant
# ============================================================================
# A run passes when the bench passes, each of the four slices reports, no
# output differs, no read takes a store word that the mutant changed and no
# rule of the argument is broken. With --expect-mismatch the runs hold a
# mutant that the ports show, and each must report an output difference.
import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("logs", nargs="+")
parser.add_argument("--expect-mismatch", action="store_true")
args = parser.parse_args()

FIELDS = ("mismatches", "extra_writes", "differ_cycles", "differ_spans", "differing_reads", "releases", "rule_breaks")
totals = dict.fromkeys(FIELDS, 0)
failed = False

print(f"{'run':<22} {'verdict':<8} " + " ".join(f"{field:>15}" for field in FIELDS))
for log in args.logs:
    path = pathlib.Path(log)
    text = path.read_text(errors="replace") if path.exists() else ""
    status_path = pathlib.Path(log + ".status")
    status = status_path.read_text().strip() if status_path.exists() else "none"
    reports = [dict((key, int(value)) for key, value in re.findall(r"(\w+)=(\d+)", line))
               for line in text.splitlines() if line.startswith("LOCKSTEP ") and "mismatches=" in line]
    sums = {field: sum(report.get(field, 0) for report in reports) for field in FIELDS}
    complete = len(reports) == 4 and all(set(FIELDS) <= set(report) for report in reports)
    if args.expect_mismatch:
        good = complete and sums["mismatches"] > 0
    else:
        good = (complete and status == "0" and "BENCH PASS" in text
                and sums["mismatches"] == 0 and sums["differing_reads"] == 0 and sums["rule_breaks"] == 0)
    failed |= not good
    for field in FIELDS:
        totals[field] += sums[field]
    print(f"{path.stem:<22} {'PASS' if good else 'FAIL':<8} " + " ".join(f"{sums[field]:>15}" for field in FIELDS))

print(f"{'total':<22} {'FAIL' if failed else 'PASS':<8} " + " ".join(f"{totals[field]:>15}" for field in FIELDS))
if not args.expect_mismatch and totals["differ_spans"] == 0:
    print("the mutant never changed a store word, so the runs show nothing")
    failed = True
sys.exit(1 if failed else 0)
