"""Deliberate test bug: takes the first spare input of cluster c000 off its tie net spare_c000_lo in a placed or routed DEF."""

import re
import sys

path = sys.argv[1]
text = open(path).read()
match = re.search(r"^(\s*- spare_c000_lo [^;]*?)\( spare_c000_(?!tie )\w+ \w+ \) ?", text, flags=re.M)
if not match:
    sys.exit(f"{path}: no spare input on spare_c000_lo found")
open(path, "w").write(text[:match.end(1)] + text[match.end():])
