#!/usr/bin/env python3
"""Print a counterexample, one column a clock cycle: the lane inputs as the
harness passes them on, then the first four unequal signals of the original
and of the mutant.

  trace.py TRACE.vcd FAILED.txt
"""
import re
import sys

INPUTS = ["rst_n", "rec_valid", "rec_late", "rec_round", "rec_record", "seq_step",
          "seq_base", "seq_first", "cfg_weight_space", "cfg_weight_time", "corr_credit"]

path, failed = sys.argv[1:3]
wanted = [f"u_miter.{name}" for name in INPUTS]
unequal = []
for line in open(failed):
    name = re.sub(r"\[\d+\]$", "", line.strip())
    if name not in unequal:
        unequal.append(name)
for name in unequal[:4]:
    for suffix in ("", "_gold", "_gate"):
        if f"u_miter.{name}{suffix}" not in wanted:
            wanted.append(f"u_miter.{name}{suffix}")

codes = {}
scope = []
current = {}
columns = []
time = None


def sample():
    if time is not None and time % 10 == 0:
        columns.append(dict(current))


with open(path) as vcd:
    for line in vcd:
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "$scope":
            scope.append(fields[2])
        elif fields[0] == "$upscope":
            scope.pop()
        elif fields[0] == "$var":
            name = ".".join(scope[1:] + [fields[4]])
            if name in wanted:
                codes.setdefault(fields[3], []).append(name)
        elif fields[0][0] == "#":
            sample()
            time = int(fields[0][1:])
        elif fields[0][0] in "bB" and len(fields) == 2 and fields[1] in codes:
            value = fields[0][1:]
            text = "x" if "x" in value else format(int(value, 2), "x")
            for name in codes[fields[1]]:
                current[name] = text
        elif fields[0][0] in "01x" and fields[0][1:] in codes:
            for name in codes[fields[0][1:]]:
                current[name] = fields[0][0]
sample()

names = [name for name in wanted if any(name in column for column in columns)]
label = max(len(name) for name in names)
widths = [max([len(str(number))] + [len(column.get(name, "-")) for name in names])
          for number, column in enumerate(columns)]
print(f"{'cycle':{label}s} " + " ".join(f"{number:>{width}d}" for number, width in enumerate(widths)))
for name in names:
    print(f"{name:{label}s} " + " ".join(f"{column.get(name, '-'):>{width}s}" for column, width in zip(columns, widths)))
