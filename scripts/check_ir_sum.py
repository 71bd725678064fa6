#!/usr/bin/env python3
"""Static IR drop summed over both levels."""

import argparse
import json
import os
import re
import sys

CHECK = "check_ir_sum"
DROP = re.compile(r"^([-0-9.eE+]+) % \(at most ([-0-9.eE+]+)\)(?:, (.*))?$")


class CannotRun(Exception):
    pass


def read_drops(path, layout):
    """Return the level's name and its worst drop in percent for each supply net."""
    try:
        with open(path) as stream:
            report = json.load(stream)
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error.strerror}")
    except json.JSONDecodeError as error:
        raise CannotRun(f"{path} is not JSON: {error}")
    name = report.get("name", path)
    if "ir" in report.get("not_run", []):
        raise CannotRun(f"the {name} run left out the ir check")
    check = report.get("checks", {}).get("ir")
    if not check:
        raise CannotRun(f"{path} has no ir check")
    if check.get("status") not in ("pass", "fail", "open"):
        raise CannotRun(f"the {name} ir check ended {check.get('status')}: {'; '.join(check.get('notes', []))}")
    if layout and os.path.exists(layout) and os.path.getmtime(layout) > os.path.getmtime(path):
        raise CannotRun(f"{layout} is newer than {path}: run the {name} sign-off again")

    drops = {}
    for item in check.get("items", []):
        if not item["name"].startswith("drop/"):
            continue
        net = item["name"].split("/", 1)[1]
        match = DROP.match(item.get("text", ""))
        if item.get("status") == "error" or not match:
            raise CannotRun(f"{name} {item['name']}: {item.get('text', 'no figure')}")
        drops[net] = (float(match.group(1)), float(match.group(2)), match.group(3) or "")
    if not drops:
        raise CannotRun(f"the {name} ir check gives no drop per supply net")
    figure = check.get("figures", {}).get("ir_drop_pct", {})
    worst = figure.get("value") if isinstance(figure, dict) else figure
    if worst is None:
        raise CannotRun(f"the {name} ir check has no ir_drop_pct figure")
    if abs(worst - max(drop for drop, _, _ in drops.values())) > 1e-3:
        raise CannotRun(f"the {name} ir_drop_pct of {worst} is not the worst of its nets")
    return name, drops


def main():
    parser = argparse.ArgumentParser(description="Sum of the worst static IR drop of both levels on each rail")
    parser.add_argument("--block", required=True, help="sign-off report.json of the hardened block")
    parser.add_argument("--top", required=True, help="sign-off report.json of the top level")
    parser.add_argument("--block-layout", help="layout that the block report judged, which must be older")
    parser.add_argument("--top-layout", help="layout that the top report judged, which must be older")
    parser.add_argument("--limit", type=float, default=3.0, help="largest sum per rail in percent of the supply")
    args = parser.parse_args()

    try:
        block_name, block = read_drops(args.block, args.block_layout)
        top_name, top = read_drops(args.top, args.top_layout)
        if block.keys() != top.keys():
            raise CannotRun(f"the levels' supply nets differ: {block_name} {sorted(block)}, {top_name} {sorted(top)}")
    except CannotRun as error:
        print(f"{CHECK}: FAIL {error}")
        return 1

    # Add the two levels' worst drops on each rail
    failed = []
    print(f"{CHECK}: {block_name} from {args.block}, {top_name} from {args.top}")
    for net in sorted(top):
        block_drop, block_limit, block_where = block[net]
        top_drop, top_limit, top_where = top[net]
        total = block_drop + top_drop
        print(f"{CHECK}: {net}: {block_name} {block_drop:.3f}% (limit {block_limit:g}%), "
              f"{top_name} {top_drop:.3f}% (limit {top_limit:g}%), sum {total:.3f}% (limit {args.limit:g}%)")
        print(f"{CHECK}:   {block_name} worst {block_where}")
        print(f"{CHECK}:   {top_name} worst {top_where}")
        if total > args.limit:
            failed.append(f"{net} {total:.3f}%")

    if failed:
        print(f"{CHECK}: FAIL over {args.limit:g}%: {', '.join(failed)}")
        return 1
    print(f"{CHECK}: PASS every rail at most {args.limit:g}% summed over both levels")
    return 0


if __name__ == "__main__":
    sys.exit(main())
