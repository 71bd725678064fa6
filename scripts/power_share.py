#!/usr/bin/env python3
# Idle share of standard-cell power

import argparse
import re
import sys

GROUPS = ["Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"]
CELL_GROUPS = ["Sequential", "Combinational", "Clock"]
NUMBER = r"[-+]?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?"


def fail(message):
    print(f"power_share: FAIL {message}")
    sys.exit(1)


# Internal, switching, leakage and total of each group, in mW
def read_power(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    groups = {}
    for group in GROUPS:
        match = re.search(rf"^{group}\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})", text, re.M)
        if match is None:
            fail(f"no {group} line in {path}")
        groups[group] = [float(value) * 1e3 for value in match.groups()]
    total = sum(groups[group][3] for group in GROUPS[:-1])
    if abs(total - groups["Total"][3]) > 1e-3 * max(1.0, groups["Total"][3]):
        fail(f"the groups of {path} add up to {total:.4f} mW, not its total {groups['Total'][3]:.4f} mW")
    return groups


# Share of pins whose activity came from the simulation or another annotation
def read_annotation(path):
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    counts = {}
    for line in lines:
        match = re.fullmatch(r"\s*(\w+)\s+(\d+)\s*", line)
        if match:
            counts[match.group(1)] = int(match.group(2))
    if not counts:
        fail(f"no pin counts in {path}")
    total = sum(counts.values())
    annotated = total - counts.get("unannotated", 0)
    if total == 0:
        fail(f"no pins counted in {path}")
    return annotated / total, counts


def cells(groups, column):
    return sum(groups[group][column] for group in CELL_GROUPS)


def main():
    parser = argparse.ArgumentParser(description="Judge idle standard-cell power against the workload's")
    parser.add_argument("--workload", required=True, help="power report of the workload")
    parser.add_argument("--idle", required=True, help="power report of the idle run")
    parser.add_argument("--limit", type=float, required=True, help="largest idle share, such as 0.15")
    parser.add_argument("--most-workload", type=float, help="largest workload standard-cell power in mW")
    parser.add_argument("--least-annotated", type=float, default=0.95)
    parser.add_argument("--summary", help="file for the table")
    options = parser.parse_args()

    runs = {"workload": read_power(options.workload), "idle": read_power(options.idle)}

    # Both runs must take their activity from the simulation
    for name, path in (("workload", options.workload), ("idle", options.idle)):
        share, counts = read_annotation(path + ".annotation")
        detail = ", ".join(f"{source} {count}" for source, count in counts.items())
        print(f"power_share: {name} activity on {100 * share:.2f}% of pins ({detail})")
        if share < options.least_annotated:
            fail(f"{name} activity covers {100 * share:.2f}% of pins, below {100 * options.least_annotated:.0f}%")
        if counts.get("vcd", 0) + counts.get("saif", 0) == 0:
            fail(f"no {name} activity was read from the simulation")

    workload = cells(runs["workload"], 3)
    idle = cells(runs["idle"], 3)
    if workload <= 0:
        fail(f"workload standard-cell power is {workload} mW")
    share = idle / workload

    rows = [
        ("Sequential", lambda groups: groups["Sequential"][3]),
        ("Combinational", lambda groups: groups["Combinational"][3]),
        ("Clock", lambda groups: groups["Clock"][3]),
        ("Internal", lambda groups: cells(groups, 0)),
        ("Switching", lambda groups: cells(groups, 1)),
        ("Leakage", lambda groups: cells(groups, 2)),
        ("Standard cells", lambda groups: cells(groups, 3)),
        ("SRAM macros, left out", lambda groups: groups["Macro"][3]),
    ]
    lines = [f"{'Power (mW)':<24}{'workload':>12}{'idle':>12}"]
    for label, value in rows:
        lines.append(f"{label:<24}{value(runs['workload']):>12.4f}{value(runs['idle']):>12.4f}")
    lines.append(f"Idle share {100 * share:.2f}% of the workload's standard-cell power, limit {100 * options.limit:.0f}%")
    if options.most_workload is not None:
        lines.append(f"Workload standard-cell power {workload:.3f} mW, limit {options.most_workload:.3f} mW")
    for line in lines:
        print(f"power_share: {line}")
    if options.summary:
        with open(options.summary, "w") as handle:
            handle.write("\n".join(lines) + "\n")

    print(f"FIGURE idle_power_share_pct {100 * share:.2f}")
    print(f"FIGURE workload_cell_power_mw {workload:.3f}")
    if share > options.limit:
        fail(f"idle standard-cell power is {100 * share:.2f}% of the workload's, over {100 * options.limit:.0f}%")
    if options.most_workload is not None and workload > options.most_workload:
        fail(f"workload standard-cell power is {workload:.3f} mW, over {options.most_workload:.3f} mW")
    print("power_share: PASS")


if __name__ == "__main__":
    main()
