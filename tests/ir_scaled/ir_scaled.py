#!/usr/bin/env python3
"""Static IR drop of each rail at 1.25 times peak power, from the sign-off run's drop at the peak.

Static drop is linear in the load current, so the drop at 1.25 times the workload's power is 1.25
times the drop that the sign-off command measures at that power. The specification's limit is 3%.
"""
import json
import re
import sys

SCALE = 1.25
LIMIT_PCT = 3.0
RAILS = ("VDD", "VSS")


def main():
    if len(sys.argv) != 2:
        print("usage: ir_scaled.py SIGNOFF_REPORT.json")
        return 2
    try:
        report = json.load(open(sys.argv[1]))
        items = report["checks"]["ir"]["items"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"FAIL ir_scaled: no IR result in {sys.argv[1]} ({error!r})")
        return 1
    failures = 0
    for rail in RAILS:
        found = [item for item in items if item.get("name") == f"drop/{rail}"]
        match = re.match(r"\s*([0-9.eE+-]+) %", found[0].get("text", "")) if found else None
        if not match:
            print(f"FAIL ir_scaled: {rail}: no drop figure in the report")
            failures += 1
            continue
        peak = float(match.group(1))
        scaled = SCALE * peak
        verdict = "PASS" if scaled <= LIMIT_PCT else "FAIL"
        failures += verdict == "FAIL"
        print(f"{verdict} ir_scaled: {rail} {peak:.3f}% at the workload's power, {scaled:.3f}% at {SCALE} times (limit {LIMIT_PCT}%)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
