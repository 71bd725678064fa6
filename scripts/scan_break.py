#!/usr/bin/env python3
# Netlist copy with one scan input moved

import argparse
import re
import sys

FLOP = re.compile(r"^\s*(SDFH\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with the SI pin of one scan flop tied to its D net")
    parser.add_argument("--index", type=int, default=1000, help="which scan flop, counted in file order")
    parser.add_argument("netlist")
    parser.add_argument("output")
    options = parser.parse_args()

    with open(options.netlist) as handle:
        text = handle.read()

    # Pick the flop and read its D and SI nets
    flops = list(FLOP.finditer(text))
    if len(flops) <= options.index:
        sys.exit(f"scan_break: FAIL {len(flops)} scan flops in {options.netlist}, none at index {options.index}")
    flop = flops[options.index]
    pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", flop.group(3)))
    if "D" not in pins or "SI" not in pins:
        sys.exit(f"scan_break: FAIL {flop.group(2)} has no D or SI connection")
    data_net = pins["D"].strip()
    scan_net = pins["SI"].strip()

    # Move SI onto the D net, so that the flop takes functional data while shifting
    body = re.sub(r"\.SI\([^()]*\)", f".SI({data_net})", flop.group(3))
    text = text[:flop.start(3)] + body + text[flop.end(3):]
    with open(options.output, "w") as handle:
        handle.write(text)
    print(f"scan_break: SI of {flop.group(2)} ({flop.group(1)}) moved from {scan_net} to its D net {data_net}")


if __name__ == "__main__":
    main()
