#!/usr/bin/env python3
"""Put the rerouted nets of the change into the base DEF, leaving every other line as it was."""

import argparse
import re
import sys


def net_entries(lines):
    """Entries of the NETS section by name, with the section's first and last line numbers."""
    start = next(index for index, line in enumerate(lines) if re.match(r"NETS \d+ ;", line))
    end = next(index for index in range(start, len(lines)) if lines[index].startswith("END NETS"))
    entries = {}
    order = []
    index = start + 1
    while index < end:
        found = re.match(r"\s*-\s+(\S+)", lines[index])
        if not found:
            sys.exit(f"ECO FAIL unread NETS line {index + 1}: {lines[index].rstrip()}")
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
        entries[found.group(1)] = lines[first:index + 1]
        order.append(found.group(1))
        index += 1
    return start, end, entries, order


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--record", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    changed = [line.split()[1] for line in open(args.record) if line.startswith("net ")]
    renamed = dict(line.split()[1:3] for line in open(args.record) if line.startswith("renamed "))
    base = open(args.base).readlines()
    routed = open(args.routed).readlines()
    start, end, base_entries, order = net_entries(base)
    _, _, routed_entries, _ = net_entries(routed)

    missing = [name for name in changed if name not in routed_entries]
    unrouted = [name for name in changed
                if name in routed_entries and not any("ROUTED" in line for line in routed_entries[name])]
    if missing or unrouted:
        for name in missing:
            print("ECO FAIL changed net missing from the routed DEF:", name)
        for name in unrouted:
            print("ECO FAIL changed net not routed:", name)
        sys.exit(1)

    added = [name for name in changed if name not in base_entries]
    for name in changed:
        base_entries[name] = routed_entries[name]
    # a taken spare that became a register of the change keeps its place under the new name
    pending = dict(renamed)
    for index, line in enumerate(base[:start]):
        found = re.match(r"(\s*-\s+)(\S+)(\s.*)", line, re.S)
        if found and found.group(2) in pending:
            base[index] = found.group(1) + pending.pop(found.group(2)) + found.group(3)
    stale = [name for name in order + added
             if any(f"( {old} " in line for old in renamed for line in base_entries[name])]
    if pending or stale:
        sys.exit(f"ECO FAIL rename not applied: {' '.join(pending)} {' '.join(stale)}")
    names = order + added
    body = [line for name in names for line in base_entries[name]]
    header = f"NETS {len(names)} ;\n"
    with open(args.out, "w") as handle:
        handle.writelines(base[:start] + [header] + body + base[end:])
    print(f"{len(changed) - len(added)} nets replaced, {len(added)} added, {len(names)} nets")


if __name__ == "__main__":
    main()
