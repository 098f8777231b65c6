#!/usr/bin/env python3
"""Copy a netlist with one scan link cut: the SI pin of one chain flop is tied low."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("chains", help="chain list written by the stitching stage")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--position", type=int, default=100)
    args = parser.parse_args()

    flop = None
    with open(args.chains) as chains:
        for line in chains:
            if line.startswith("#"):
                continue
            fields = line.split()
            if int(fields[0]) == args.chain:
                flop = fields[4 + args.position]
    if flop is None:
        sys.exit(f"break_link: no chain {args.chain} in {args.chains}")

    text = open(args.netlist).read()
    name = re.escape("\\" + flop + " ") if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", flop) else re.escape(flop)
    instance = re.search(r"\bSDFH\w+\s+" + name + r"\s*\((.*?)\);", text, re.S)
    if instance is None:
        sys.exit(f"break_link: {flop} is not a scan flop in {args.netlist}")
    body = instance.group(1)
    broken, count = re.subn(r"\.SI\([^)]*\)", ".SI(1'b0)", body)
    if count != 1:
        sys.exit(f"break_link: {flop} has {count} SI connections")
    with open(args.output, "w") as output:
        output.write(text[: instance.start(1)] + broken + text[instance.end(1):])
    print(f"break_link: chain {args.chain}, flop {args.position} ({flop}) has its SI tied low")


if __name__ == "__main__":
    main()
