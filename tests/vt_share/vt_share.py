#!/usr/bin/env python3
"""Share of SLVT cells in a netlist, against the specification's limit of 25%."""
import re
import sys

LIMIT_PCT = 25.0

# Standard cells by flavour; taps, fill and decap are not logic and are left out.
FLAVOUR = re.compile(r"^\s*(\w+?)_ASAP7_75t_(L|R|SL|SRAM)\s+\S+\s*\(", re.M)
NOT_LOGIC = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)")


def main():
    if len(sys.argv) != 2:
        print("usage: vt_share.py NETLIST.v")
        return 2
    try:
        text = open(sys.argv[1]).read()
    except OSError as error:
        print(f"FAIL vt_share: {error}")
        return 1
    counts = {}
    for cell, flavour in FLAVOUR.findall(text):
        if NOT_LOGIC.match(cell):
            continue
        counts[flavour] = counts.get(flavour, 0) + 1
    total = sum(counts.values())
    if total == 0:
        print(f"FAIL vt_share: no ASAP7 standard cell found in {sys.argv[1]}")
        return 1
    share = 100.0 * counts.get("SL", 0) / total
    mix = ", ".join(f"{flavour} {100.0 * count / total:.1f}%" for flavour, count in sorted(counts.items()))
    verdict = "PASS" if share <= LIMIT_PCT else "FAIL"
    print(f"{verdict} vt_share: SLVT {share:.1f}% of {total} cells (limit {LIMIT_PCT:.0f}%); {mix}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
