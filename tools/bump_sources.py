#!/usr/bin/env python3
"""Sign-off supply sources from the floorplan's bump list: points on each feeding bump's M9 pad."""
import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("bumps", help="bumps.txt written by the power grid stage")
    parser.add_argument("--offset", type=float, default=5.0,
                        help="points stand at the pad's centre and this far from it in x and y, inside the pad (um)")
    args = parser.parse_args()

    sources = {"VDD": [], "VSS": []}
    for line in open(args.bumps):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        x, y, net, role = float(fields[1]), float(fields[2]), fields[3], fields[4]
        if role != "feeds":
            continue
        if net not in sources:
            sys.exit(f"bump_sources: unknown net {net}")
        pads = [tuple(map(float, fields[index:index + 4])) for index in range(5, len(fields), 4)]
        for x1, y1, x2, y2 in pads:
            for dx in (-args.offset, 0.0, args.offset):
                for dy in (-args.offset, 0.0, args.offset):
                    px, py = x + dx, y + dy
                    point = ["M9", round(px, 3), round(py, 3)]
                    if x1 < px < x2 and y1 < py < y2 and point not in sources[net]:
                        sources[net].append(point)

    for net, points in sources.items():
        if not points:
            sys.exit(f"bump_sources: no bump feeds {net}")
        print(f"sources.{net} = {points}".replace("'", '"'))


if __name__ == "__main__":
    main()
