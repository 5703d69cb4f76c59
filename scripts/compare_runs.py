#!/usr/bin/env python3
"""Compare the sign-off figures and own-check verdict lines of two build folders.

usage: compare_runs.py REFERENCE_BUILD NEW_BUILD

For each whole sign-off run, prints the verdict of both builds and every
figure that differs, leaving out run times (figures that end in _s). Then
prints every own-check report line that differs. A run or report missing
from either build is listed as missing.
"""

import glob
import json
import os
import sys

RUNS = ["lane-full", "top-full", "lane-b-full", "top-b-full",
        "lane-release", "top-release", "lane-b-release", "top-b-release"]
CHECK_REPORTS = ["checks/sta/*.rpt", "checks/sta-b/*.rpt", "checks/*/passed", "checks/scan_flush/*_passed",
                 "checks-b/*/passed", "checks-b/scan_flush/*_passed"]


def load(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError):
        return None


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    reference, new = sys.argv[1:]
    differences = 0
    for run in RUNS:
        old_report = load(os.path.join(reference, "signoff", run, "report.json"))
        new_report = load(os.path.join(new, "signoff", run, "report.json"))
        if old_report is None or new_report is None:
            print(f"{run}: missing in {'reference' if old_report is None else 'new'} build")
            differences += 1
            continue
        print(f"{run}: {old_report['verdict']} -> {new_report['verdict']}")
        old_figures, new_figures = old_report["figures"], new_report["figures"]
        for name in sorted(set(old_figures) | set(new_figures)):
            if name.endswith("_s"):
                continue
            before, after = old_figures.get(name), new_figures.get(name)
            if before != after:
                print(f"  {name}: {before} -> {after}")
                differences += 1

    for pattern in CHECK_REPORTS:
        for path in sorted(glob.glob(os.path.join(reference, pattern))):
            relative = os.path.relpath(path, reference)
            other = os.path.join(new, relative)
            if not os.path.exists(other):
                print(f"{relative}: missing in new build")
                differences += 1
                continue
            with open(path) as handle:
                before = handle.readline().strip()
            with open(other) as handle:
                after = handle.readline().strip()
            if before != after:
                print(f"{relative}:\n  {before}\n  {after}")
                differences += 1
    print(f"{differences} differences")


if __name__ == "__main__":
    main()
