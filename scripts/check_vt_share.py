#!/usr/bin/env python3
"""SLVT share over both levels."""

import argparse
import re
import sys
from collections import Counter

CHECK = "check_vt_share"
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL_ONLY = re.compile(r"^(FILLER|FILLERxp5|DECAPx\w+|TAPCELL|TAPCELL_WITH_FILLER)_ASAP7_75t_")


class CannotRun(Exception):
    pass


def read_components(path):
    """Return the design name and the master of every component in a DEF."""
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error.strerror}")
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.MULTILINE)
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.MULTILINE | re.DOTALL)
    if not design or not section:
        raise CannotRun(f"{path} has no DESIGN or COMPONENTS section")
    masters = Counter()
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise CannotRun(f"{path}: cannot read the component '{' '.join(words[:4])}'")
        masters[words[2]] += 1
    declared = int(section.group(1))
    if sum(masters.values()) != declared:
        raise CannotRun(f"{path} declares {declared} components and lists {sum(masters.values())}")
    return design.group(1), masters


def classify(masters):
    """Split masters into standard cells by flavour, physical-only cells and macros."""
    flavours, physical, macros = Counter(), Counter(), Counter()
    for master, count in masters.items():
        match = STANDARD_CELL.search(master)
        if PHYSICAL_ONLY.match(master):
            physical[master] += count
        elif match:
            flavours[FLAVOURS.get(match.group(1), match.group(1))] += count
        else:
            macros[master] += count
    return flavours, physical, macros


def share(flavours):
    cells = sum(flavours.values())
    return cells, (100.0 * flavours["SLVT"] / cells if cells else 0.0)


def describe(label, flavours):
    cells, slvt = share(flavours)
    parts = ", ".join(f"{name} {flavours[name]}" for name in ("RVT", "LVT", "SLVT", "SRAM") if flavours[name])
    print(f"{CHECK}: {label}: {cells} cells ({parts}), SLVT {slvt:.2f}%")


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells, per level and flat")
    parser.add_argument("--block", required=True, help="DEF of the hardened block")
    parser.add_argument("--top", required=True, help="DEF of the top level")
    parser.add_argument("--limit", type=float, default=25.0, help="largest SLVT share in percent")
    args = parser.parse_args()
    print(f"{CHECK}: cells are standard-cell instances, fill, decap and tap cells and macros left out")

    try:
        block_name, block_masters = read_components(args.block)
        top_name, top_masters = read_components(args.top)
        block_flavours, block_physical, block_macros = classify(block_masters)
        top_flavours, top_physical, top_macros = classify(top_masters)
        copies = top_macros.pop(block_name, 0)
        if not copies:
            raise CannotRun(f"{args.top} holds no instance of {block_name}")
        if not sum(block_flavours.values()) or not sum(top_flavours.values()):
            raise CannotRun("a level has no standard cells")
    except CannotRun as error:
        print(f"{CHECK}: FAIL {error}")
        return 1

    # Print each level
    for name, path, flavours, physical, macros in (
            (block_name, args.block, block_flavours, block_physical, block_macros),
            (top_name, args.top, top_flavours, top_physical, top_macros)):
        print(f"{CHECK}: {name} from {path}")
        describe(name, flavours)
        left = ", ".join(f"{count} {master}" for master, count in sorted(macros.items())) or "none"
        print(f"{CHECK}: {name}: left out {sum(physical.values())} fill, decap and tap cells, macros: {left}")

    # Count the block once for each instance
    flat = Counter(top_flavours)
    for flavour, count in block_flavours.items():
        flat[flavour] += copies * count
    print(f"{CHECK}: flat is {top_name} with {copies} instances of {block_name}")
    describe("flat", flat)

    cells, slvt = share(flat)
    verdict = "PASS" if slvt <= args.limit else "FAIL"
    print(f"{CHECK}: {verdict} flat SLVT {slvt:.2f}% of {cells} cells, limit {args.limit:g}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
