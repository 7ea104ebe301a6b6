#!/usr/bin/env python3
"""Group the failing setup endpoints of a timing report by register, worst first."""
import re
import sys
from collections import defaultdict

endpoint_line = re.compile(r"^(\S+)(?:\s+\(\S+\))?\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s*(\(VIOLATED\)|\(MET\))?\s*$")

groups = defaultdict(list)
read = 0
text = open(sys.argv[1]).read()
for line in text.splitlines():
    match = endpoint_line.match(line.strip())
    if not match:
        continue
    read += 1
    endpoint = match.group(1)
    slack = float(match.group(4))
    if slack >= 0:
        continue
    name = re.sub(r"\$[^/]*", "", endpoint.split("/")[0])
    name = re.sub(r"\[\d+\]", "[*]", name)
    groups[name].append(slack)

# the timer prints no table at all when nothing fails
if read == 0 and "No paths found" not in text:
    sys.exit("slack_groups: no endpoint line read in " + sys.argv[1])

print(f"{'register':60s} {'endpoints':>9s} {'worst ps':>9s} {'total ps':>10s}")
for name, slacks in sorted(groups.items(), key=lambda item: min(item[1])):
    print(f"{name:60s} {len(slacks):9d} {min(slacks):9.1f} {sum(slacks):10.1f}")
