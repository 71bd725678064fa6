#!/usr/bin/env python3
"""Clock arrival at the cluster's port registers against a reference."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", help="log of the hand-off constraints of mode func")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--reference", nargs=3, type=float, required=True, metavar=("SLOW", "TYPICAL", "FAST"),
                        help="mean arrival in ps at the slow, typical and fast corners")
    parser.add_argument("--tolerance", type=float, default=25.0, help="ps either way")
    args = parser.parse_args()

    pattern = re.compile(r"^handoff_sdc: (\S+) (slow|typical|fast) arrival (-?[\d.]+) ps, mean (-?[\d.]+) ps")
    means = {}
    try:
        with open(args.log) as log:
            for line in log:
                found = pattern.match(line)
                if found and found.group(1) == args.clock:
                    means[found.group(2)] = float(found.group(4))
    except OSError as error:
        print(f"check_arrival: FAIL cannot read {args.log}: {error}")
        return 1

    failed = 0
    for corner, reference in zip(("slow", "typical", "fast"), args.reference):
        if corner not in means:
            print(f"check_arrival: FAIL no {args.clock} arrival at the {corner} corner in {args.log}")
            failed += 1
            continue
        offset = means[corner] - reference
        verdict = "ok" if abs(offset) <= args.tolerance else "FAIL"
        print(f"check_arrival: {verdict} {args.clock} {corner} mean arrival {means[corner]:.1f} ps, "
              f"reference {reference:.1f} ps, {offset:+.1f} ps (tolerance {args.tolerance:.0f} ps)")
        if verdict != "ok":
            failed += 1
    if failed:
        print(f"check_arrival: FAIL {failed} corners")
        return 1
    print("check_arrival: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
