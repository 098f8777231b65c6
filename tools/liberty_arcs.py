#!/usr/bin/env python3
"""Arcs of a block's Liberty timing model, by clock and kind: count, smallest and largest."""
import re
import sys
from collections import defaultdict


def arcs(text):
    """Yield (pin, related pin, timing type, first value) for every timing group of the model."""
    pin = None
    related = None
    kind = None
    for line in text.splitlines():
        line = line.strip()
        found = re.match(r'pin\("([^"]+)"\)', line)
        if found:
            pin = found.group(1)
            continue
        if line.startswith("timing()"):
            related = None
            kind = None
            continue
        found = re.match(r'related_pin\s*:\s*"([^"]+)"', line)
        if found:
            related = found.group(1)
            continue
        found = re.match(r"timing_type\s*:\s*(\w+)", line)
        if found:
            kind = found.group(1)
            continue
        found = re.match(r'values\("([^"]+)"\)', line)
        if found and kind is not None:
            yield pin, related or "-", kind, float(found.group(1).split(",")[0])
            kind = None


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: liberty_arcs.py MODEL.lib ...")
    for path in sys.argv[1:]:
        with open(path) as model:
            text = model.read()
        table = defaultdict(list)
        for pin, related, kind, value in arcs(text):
            table[(related, kind)].append((value, pin))
        if not table:
            sys.exit(f"{path}: no timing arcs found")
        print(path)
        print(f"{'clock':10} {'arc':22} {'pins':>5} {'smallest ps':>12} {'at':24} {'largest ps':>11} {'at':24}")
        for (related, kind), values in sorted(table.items()):
            low = min(values)
            high = max(values)
            print(f"{related:10} {kind:22} {len(values):5d} {low[0]:12.1f} {low[1]:24} {high[0]:11.1f} {high[1]:24}")


if __name__ == "__main__":
    main()
