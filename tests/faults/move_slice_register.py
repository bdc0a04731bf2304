"""Deliberate test bug: moves one slice-placed register of lane 0 by 3 um in a placed or routed DEF."""

import re
import sys

path = sys.argv[1]
lines = open(path).read().split("\n")
pattern = re.compile(r"^(\s*- g_lane\\\[0\\\]\.u_lane\.active_a0\\\[1\\\]\S* \S+ \+ \w+ \( )(-?\d+)( -?\d+ \).*)$")
units = 1000
for number, line in enumerate(lines):
    match = pattern.match(line)
    if match:
        lines[number] = f"{match.group(1)}{int(match.group(2)) + 3 * units}{match.group(3)}"
        break
else:
    sys.exit(f"{path}: no slice register of lane 0 found")
open(path, "w").write("\n".join(lines))
