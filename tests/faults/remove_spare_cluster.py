"""Deliberate test bug: removes spare cluster c000, its cells and their pins on nets, from a placed or routed DEF."""

import re
import sys

path = sys.argv[1]
text = open(path).read()


def in_cluster(statement):
    words = statement.split()
    return len(words) > 1 and words[0] == "-" and words[1].startswith("spare_c000_")


match = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, flags=re.S | re.M)
if not match:
    sys.exit(f"{path}: no COMPONENTS section")
statements = match.group(2).split(";")
kept = [statement for statement in statements if not in_cluster(statement)]
removed = len(statements) - len(kept)
if removed == 0:
    sys.exit(f"{path}: no cell of spare cluster c000 found")
text = f"{text[:match.start()]}COMPONENTS {int(match.group(1)) - removed} ;\n{';'.join(kept)}{text[match.end(2):]}"

# only pin references name an instance, so wiring points are left alone
text = re.sub(r"\( spare_c000_\w+ [^\s()]+ \) ?", "", text)
open(path, "w").write(text)
