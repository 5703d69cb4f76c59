#!/usr/bin/env python3
"""Redo a flow stage when the content of its inputs changes, not their dates.

usage: stage_stamp.py WORK STAGE NAME -- INPUT...

An INPUT that starts with '=' is a setting, hashed as its text.

The hash of the inputs is kept in WORK/stamps/NAME. When it differs, every
result, log and report of stage STAGE (the leading digit of the flow's file
names) and of the later stages is removed, so the flow runs them again. When
it matches, the inputs get an old date, so a fresh checkout does not make the
flow redo work whose inputs are unchanged.
"""

import hashlib
import os
import re
import sys


def main():
    if len(sys.argv) < 5 or sys.argv[4] != "--":
        sys.exit(__doc__)
    work, stage, name = sys.argv[1], int(sys.argv[2]), sys.argv[3]
    inputs = sorted(sys.argv[5:])

    digest = hashlib.sha256()
    for path in inputs:
        digest.update(path.encode() + b"\0")
        if path.startswith("="):
            continue
        with open(path, "rb") as handle:
            digest.update(handle.read())
    digest = digest.hexdigest()

    stamp = os.path.join(work, "stamps", name)
    old = open(stamp).read().strip() if os.path.exists(stamp) else ""
    if old == digest:
        for path in inputs:
            if not path.startswith("="):
                os.utime(path, (946684800, 946684800))
        print(f"stage_stamp: {name} unchanged")
        return

    removed = 0
    pattern = re.compile(r"^([1-6])_")
    for folder in ("results", "logs", "reports", "objects"):
        for root, _, files in os.walk(os.path.join(work, folder)):
            for file in files:
                match = pattern.match(file)
                if (match and int(match.group(1)) >= stage) or (stage == 1 and folder == "objects"):
                    os.remove(os.path.join(root, file))
                    removed += 1
    os.makedirs(os.path.dirname(stamp), exist_ok=True)
    with open(stamp, "w") as handle:
        handle.write(digest + "\n")
    print(f"stage_stamp: {name} changed, {removed} files of stage {stage} onwards removed")


if __name__ == "__main__":
    main()
