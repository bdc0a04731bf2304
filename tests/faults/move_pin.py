"""Deliberate test bug: moves the abstract's pin desc_ready 0.144 um along the north edge."""

import re
import sys

path = sys.argv[1]
text = open(path).read()
pattern = re.compile(r"(  PIN desc_ready\n(?:.*\n)*?\s+RECT )(\S+) (\S+) (\S+) (\S+)( ;)")


def moved(match):
    x0, y0, x1, y1 = match.group(2, 3, 4, 5)
    return f"{match.group(1)}{float(x0) - 0.144:.4f} {y0} {float(x1) - 0.144:.4f} {y1}{match.group(6)}"


text, count = pattern.subn(moved, text, count=1)
if count == 0:
    sys.exit(f"{path}: pin desc_ready not found")
open(path, "w").write(text)
