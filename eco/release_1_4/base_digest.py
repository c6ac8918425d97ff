#!/usr/bin/env python3
# ==============================================================================
# base_digest.py             Digest of a layout's base layers
# ==============================================================================
"""Prints one digest of a DEF's base layers: the die and rows, and every cell
with its master, place, orientation and status. Wires are left out, so a
change in metal alone keeps the digest.

usage: base_digest.py LAYOUT.def
"""

import hashlib
import re
import sys


def main():
    if len(sys.argv) != 2:
        print(__doc__.strip(), file=sys.stderr)
        return 2
    with open(sys.argv[1]) as handle:
        text = handle.read()

    lines = []
    die = re.search(r"^DIEAREA .*;$", text, re.M)
    if die is None:
        print("FAIL  no DIEAREA in %s" % sys.argv[1])
        return 1
    lines.append(die.group(0))
    rows = sorted(re.findall(r"^ROW .*;$", text, re.M))
    lines.extend(rows)

    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS")
    if start < 0 or end < 0:
        print("FAIL  no COMPONENTS section in %s" % sys.argv[1])
        return 1
    declared = int(re.match(r"\nCOMPONENTS (\d+)", text[start:]).group(1))
    cells = []
    for entry in text[start:end].split(";")[1:]:
        entry = " ".join(entry.split())
        if not entry.startswith("- "):
            continue
        found = re.match(r"- (\S+) (\S+) .*?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if found is None:
            print("FAIL  unread component: %s" % entry[:80])
            return 1
        cells.append(" ".join(found.groups()))
    if len(cells) != declared:
        print("FAIL  %d components read, %d declared" % (len(cells), declared))
        return 1
    lines.extend(sorted(cells))

    digest = hashlib.sha256("\n".join(lines).encode()).hexdigest()
    print("base layers %s  %d cells, %d rows" % (digest, len(cells), len(rows)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
