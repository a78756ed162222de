#!/usr/bin/env python3
import json
import re
import sys
from collections import defaultdict


def unit_of(name):
    parts = [p for p in re.split(r"[./]", name.replace("\\", "")) if p]
    if not parts or len(parts) == 1:
        return "top"
    if parts[0] == "u_core" and len(parts) > 2 and parts[1].startswith("u_"):
        return parts[0] + "." + parts[1]
    return parts[0]


def analyse(check):
    points = check["source_path"]
    # the data path starts at the launching register's output or at the input port
    start = 0
    for index, point in enumerate(points):
        if point["pin"].endswith(("/CLK", "/clk")):
            start = index + 1
    data = points[start:]
    cell_delay = wire_delay = wire_length = 0.0
    depth = 0
    previous = None
    for point in data:
        if previous is not None:
            step = point["arrival"] - previous["arrival"]
            if "net" in point and point.get("net") == previous.get("net") and "capacitance" in previous:
                wire_delay += step
                wire_length += abs(point["x"] - previous["x"]) + abs(point["y"] - previous["y"])
            else:
                cell_delay += step
                if "capacitance" in point:
                    depth += 1
        previous = point
    total = cell_delay + wire_delay
    return {
        "start": check["startpoint"],
        "end": check["endpoint"],
        "slack_ps": check["slack"] * 1e12,
        "depth": depth,
        "wire_share": wire_delay / total if total > 0 else 0.0,
        "wire_um": wire_length * 1e6,
        "data_ps": total * 1e12,
    }


def main():
    text = open(sys.argv[1]).read()
    text = text[text.index("{"):]
    checks = json.loads(text)["checks"]
    paths = [analyse(check) for check in checks]
    by_unit = defaultdict(list)
    for path in paths:
        by_unit[(unit_of(path["start"]), unit_of(path["end"]))].append(path)
    rows = []
    for (start, end), group in by_unit.items():
        worst = min(group, key=lambda p: p["slack_ps"])
        failing = sum(1 for p in group if p["slack_ps"] < 0)
        rows.append((worst["slack_ps"], start, end, failing, worst))
    rows.sort(key=lambda row: row[0])
    print("| From | To | Failing of worst 300 | Worst slack (ps) | Depth | Wire share | Wire (um) | Worst endpoint |")
    print("|---|---|---|---|---|---|---|---|")
    for slack, start, end, failing, worst in rows:
        print(f"| {start} | {end} | {failing} | {slack:.0f} | {worst['depth']} | {100 * worst['wire_share']:.0f}% "
              f"| {worst['wire_um']:.0f} | {worst['end']} |")


if __name__ == "__main__":
    main()
