#!/usr/bin/env python3
import argparse
import csv
import json
import math
import sys
from pathlib import Path


class Unreadable(Exception):
    pass


def number(value, where):
    try:
        result = float(value)
    except (TypeError, ValueError):
        raise Unreadable(f"{where}: {value!r} is not a number")
    if not math.isfinite(result):
        raise Unreadable(f"{where}: {value!r} is not a finite number")
    return result


def tool_figures(out):
    path = out / "report.json"
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        raise Unreadable(f"{path}: {error}")
    if "ir" in report.get("not_run", []):
        raise Unreadable(f"{path}: the run left out the check ir")
    figures = report.get("figures", {})
    for name in ("ir_drop_mv", "ir_drop_pct"):
        if name not in figures:
            raise Unreadable(f"{path}: no figure {name}")
    drop_mv = number(figures["ir_drop_mv"], f"{path} ir_drop_mv")
    drop_pct = number(figures["ir_drop_pct"], f"{path} ir_drop_pct")
    if drop_mv <= 0 or drop_pct <= 0:
        raise Unreadable(f"{path}: a drop of {drop_mv} mV ({drop_pct}%) gives no supply")
    return drop_mv, 100 * drop_mv / drop_pct


# The voltage files are analyze_power_grid's, one a supply net, with a row for each instance pin.
# A net near the supply is a power net, whose drop is counted down from it, and a ground net's is
# counted up from zero.
def net_drops(out, supply_mv):
    files = sorted((out / "ir").glob("*.voltage.csv"))
    if not files:
        raise Unreadable(f"{out / 'ir'}: no NET.voltage.csv")
    drops = []
    for path in files:
        with path.open(newline="") as stream:
            reader = csv.DictReader(stream, skipinitialspace=True)
            missing = {"Instance", "Voltage"} - set(reader.fieldnames or [])
            if missing:
                raise Unreadable(f"{path}: no column {', '.join(sorted(missing))}")
            rows = []
            for row in reader:
                if None in row or None in row.values():
                    raise Unreadable(f"{path} line {reader.line_num}: {len(reader.fieldnames)} columns expected")
                rows.append((number(row["Voltage"], f"{path} line {reader.line_num}") * 1e3, row))
        if not rows:
            raise Unreadable(f"{path}: no voltage")
        power = sum(volts for volts, _ in rows) / len(rows) > supply_mv / 2
        if power:
            volts, row = min(rows, key=lambda entry: entry[0])
            drop = supply_mv - volts
        else:
            volts, row = max(rows, key=lambda entry: entry[0])
            drop = volts
        net = path.name[: -len(".voltage.csv")]
        drops.append((drop, net, row["Instance"], len(rows)))
    return drops


def level(out):
    tool_mv, supply_mv = tool_figures(out)
    drops = net_drops(out, supply_mv)
    worst = max(drops)
    return {"out": out, "supply_mv": supply_mv, "tool_mv": tool_mv, "drops": drops,
            "drop_mv": max(tool_mv, worst[0]), "worst": worst}


def main():
    parser = argparse.ArgumentParser(description="adds the top's and the lane's worst static drop")
    parser.add_argument("--top", type=Path, required=True, help="the top's sign-off OUT folder")
    parser.add_argument("--lane", type=Path, required=True, help="the lane's sign-off OUT folder")
    parser.add_argument("--total", type=float, default=3.0, help="percent of the supply for both levels")
    parser.add_argument("--top-share", type=float, default=2.0)
    parser.add_argument("--lane-share", type=float, default=1.0)
    parser.add_argument("--report", type=Path, required=True)
    arguments = parser.parse_args()

    arguments.report.unlink(missing_ok=True)
    try:
        levels = {"top": level(arguments.top), "lane": level(arguments.lane)}
    except (Unreadable, OSError) as error:
        print(f"ir-sum: FAIL, cannot read {error}", file=sys.stderr)
        return 1
    supply_mv = levels["top"]["supply_mv"]
    if abs(levels["lane"]["supply_mv"] - supply_mv) > 1e-3 * supply_mv:
        print(f"ir-sum: FAIL, the levels were judged at {supply_mv:.1f} and {levels['lane']['supply_mv']:.1f} mV,"
              " so their drops are no shares of one supply", file=sys.stderr)
        return 1

    total_mv = levels["top"]["drop_mv"] + levels["lane"]["drop_mv"]
    bounds = [("sum", total_mv, arguments.total), ("top", levels["top"]["drop_mv"], arguments.top_share),
              ("lane", levels["lane"]["drop_mv"], arguments.lane_share)]
    passed = all(100 * drop <= share * supply_mv for _, drop, share in bounds)
    words = ", ".join(f"{name} {drop:.2f} mV = {100 * drop / supply_mv:.2f}% (at most {share:g}%)"
                      for name, drop, share in bounds)

    lines = [f"IR {words} of {supply_mv:.0f} mV  {'PASS' if passed else 'FAIL'}", ""]
    lines.append(f"{'level':6} {'net':6} {'drop mV':>8} {'share %':>8} {'pins':>8}  worst pin")
    for name, found in levels.items():
        for drop, net, instance, pins in found["drops"]:
            lines.append(f"{name:6} {net:6} {drop:8.2f} {100 * drop / supply_mv:8.3f} {pins:8d}  {instance}")
    lines.append("")
    for name, found in levels.items():
        lines.append(f"{name}: {found['out']}, the sign-off tool's figure {found['tool_mv']:.2f} mV, "
                     f"counted {found['drop_mv']:.2f} mV")
    text = "\n".join(lines) + "\n"
    arguments.report.parent.mkdir(parents=True, exist_ok=True)
    arguments.report.write_text(text)
    print(text, end="")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
