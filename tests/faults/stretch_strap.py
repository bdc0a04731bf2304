"""Deliberate test bug: runs the first M9 strap of a placed or routed DEF 0.6 um past the south die edge."""

import re
import sys

path = sys.argv[1]
text = open(path).read()
pattern = re.compile(r"(NEW M9 \d+ \+ SHAPE STRIPE \( -?\d+ )(-?\d+)( \))")
stretched, count = pattern.subn(lambda match: f"{match.group(1)}-600{match.group(3)}", text, count=1)
if count == 0:
    sys.exit(f"{path}: no M9 strap found")
open(path, "w").write(stretched)
