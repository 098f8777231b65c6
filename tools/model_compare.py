#!/usr/bin/env python3
"""The hand-off timing models' slack at each port against the block's flat slack.

Usage: model_compare.py --setup-margin PS --hold-margin PS [--not-carried PORT ...] FLAT MODEL [FLAT MODEL ...]

Each FLAT and MODEL pair is one corner's and mode's output of flow/handoff_check.tcl: lines
'flat PORT DIRECTION SETUP HOLD' and 'model PORT DIRECTION SETUP HOLD' (the top with the block's
uncertainty) and 'derated PORT DIRECTION SETUP HOLD' (the block's derates set at the top too), in
ps, INF where no path is constrained. A port's gap is the model's slack less the flat slack: a
positive gap is slack that the model shows and the block does not have. The listing gives each
interface's largest gap, by corner, mode, check and pass. It fails where the flat timing itself has
a negative slack (the block misses the constraints that the models are checked under), where a
port is missing from either side, where one side constrains a check that the other does not, on a
line it can't read, or where the derated pass's gap exceeds the setup or hold margin at any port: a
top that sets the block's derates must hold that much margin at the block's pins. A port named
with --not-carried has a bound in the block that the model does not carry (the resets' maximum
delay, which ignores clock latency): its gaps are listed and not judged, and a name that matches
no port fails.
"""
import argparse
import re
import sys
from collections import defaultdict

INTERFACES = ("ret_", "desc_", "tex_", "s_axi_", "scan_")


def interface(port):
    for prefix in INTERFACES:
        if port.startswith(prefix):
            return prefix + "*"
    return re.sub(r"\[\d+\]$", "", port)


def read(path, labels):
    """{label: {port: (setup, hold, direction)}} with None for INF, and the corner and mode that the
    header names."""
    table = {label: {} for label in labels}
    corner = None
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "#":
                found = re.search(r"(slow|fast) (corner|model).*, (func|scan_shift|scan_capture) mode", line)
                if found:
                    corner = found.group(1), found.group(3)
                continue
            if words[0] == "reference":
                continue
            if len(words) != 5 or words[0] not in labels or words[2] not in ("input", "output"):
                raise SystemExit(f"model_compare: {path}:{number}: can't read: {line.rstrip()}")
            values = []
            for word in words[3:]:
                if word == "INF":
                    values.append(None)
                else:
                    try:
                        values.append(float(word))
                    except ValueError:
                        raise SystemExit(f"model_compare: {path}:{number}: can't read: {line.rstrip()}")
            if words[1] in table[words[0]]:
                raise SystemExit(f"model_compare: {path}:{number}: {words[1]} twice")
            table[words[0]][words[1]] = (*values, words[2])
    for label in labels:
        if not table[label]:
            raise SystemExit(f"model_compare: {path}: no '{label}' lines")
    if corner is None:
        raise SystemExit(f"model_compare: {path}: no corner and mode in the header")
    return corner, table


def main():
    parser = argparse.ArgumentParser(usage=__doc__.strip().splitlines()[2][7:])
    parser.add_argument("--setup-margin", type=float, required=True)
    parser.add_argument("--hold-margin", type=float, required=True)
    parser.add_argument("--not-carried", action="append", default=[])
    parser.add_argument("files", nargs="+")
    options = parser.parse_args()
    if len(options.files) % 2:
        parser.error("give the files in pairs, FLAT then MODEL")
    margins = {"setup": options.setup_margin, "hold": options.hold_margin}
    failures = []
    seen = set()
    print(f"{'corner':6} {'mode':12} {'check':5} {'pass':8} {'interface':10} {'pins':6} {'ports':>5} "
          f"{'largest gap ps':>14}  at port")
    for flat_path, model_path in zip(options.files[0::2], options.files[1::2]):
        corner, flat = read(flat_path, ["flat"])
        model_corner, model = read(model_path, ["model", "derated"])
        if corner != model_corner:
            raise SystemExit(f"model_compare: {flat_path} is {corner}, {model_path} {model_corner}")
        corner, mode = corner
        flat = flat["flat"]
        for port, (setup, hold, _) in sorted(flat.items()):
            for check, slack in (("setup", setup), ("hold", hold)):
                if slack is not None and slack < 0:
                    failures.append(f"{corner} {mode} flat {check}: {port} slack {slack:.2f} ps")
        for label in ("model", "derated"):
            ports = model[label]
            for port in sorted(set(flat) ^ set(ports)):
                failures.append(f"{corner} {mode} {label}: {port} only in {'the flat' if port in flat else 'the model'} timing")
            worst = defaultdict(lambda: None)
            counts = defaultdict(int)
            for port in sorted(set(flat) & set(ports)):
                carried = port not in options.not_carried
                seen.add(port)
                for index, check in enumerate(("setup", "hold")):
                    ours, theirs = flat[port][index], ports[port][index]
                    if (ours is None) != (theirs is None):
                        side = "flat" if theirs is None else "model"
                        failures.append(f"{corner} {mode} {label} {check}: {port} is constrained in the {side} timing only")
                        continue
                    if ours is None:
                        continue
                    gap = theirs - ours
                    key = (check, interface(port) if carried else port + " (not carried)", flat[port][2])
                    counts[key] += 1
                    if worst[key] is None or gap > worst[key][0]:
                        worst[key] = (gap, port)
                    if carried and label == "derated" and gap > margins[check]:
                        failures.append(f"{corner} {mode} derated {check}: {port} gap {gap:.2f} ps over {margins[check]:g}")
            for key in sorted(worst):
                gap, port = worst[key]
                print(f"{corner:6} {mode:12} {key[0]:5} {label:8} {key[1]:10} {key[2]:6} {counts[key]:5} {gap:14.2f}  {port}")
    for port in options.not_carried:
        if port not in seen:
            failures.append(f"--not-carried {port} matches no port")
    for failure in failures[:20]:
        print(f"FAIL {failure}")
    if failures:
        print(f"model_compare: FAIL, {len(failures)} findings")
        sys.exit(1)
    print(f"model_compare: PASS, every derated gap within {options.setup_margin:g} ps (setup) and "
          f"{options.hold_margin:g} ps (hold)")


if __name__ == "__main__":
    main()
