#!/usr/bin/env python3
"""Write a copy of a Liberty file without its power groups and leakage figures."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

output = []
position = 0
removed = 0
for match in re.finditer(r"\b(internal_power|leakage_power)\s*\([^)]*\)\s*\{", text):
    if match.start() < position:
        continue
    depth = 0
    end = match.end() - 1
    while True:
        if text[end] == "{":
            depth += 1
        elif text[end] == "}":
            depth -= 1
            if depth == 0:
                break
        end += 1
    output.append(text[position:match.start()])
    position = end + 1
    removed += 1
output.append(text[position:])
text = "".join(output)

text, leakage = re.subn(r"^\s*cell_leakage_power\s*:[^;]*;\s*\n", "", text, flags=re.M)

if removed == 0:
    sys.exit(f"{source}: no power group found")
open(target, "w").write(text)
print(f"{target}: {removed} power groups and {leakage} leakage figures removed")
