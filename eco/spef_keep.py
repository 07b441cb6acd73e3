#!/usr/bin/env python3
"""Copy a SPEF file without the nets that an ECO changed.

The patch session estimates its changed nets from placement and takes every
other net's extracted parasitics from the start database's SPEF. A changed
net's old parasitics name pins that it no longer has, or lack its new ones,
so its *D_NET section is left out of the copy, and a kept net's coupling
capacitance to a node of a dropped net becomes capacitance to ground, so
that the kept net keeps its total. Names are compared without
the backslashes that escape brackets, since the database and the SPEF escape
them differently.

usage: spef_keep.py --spef IN --drop NAMES --out OUT
NAMES holds one net name per line. The script fails if a name to drop is
not among the SPEF's nets and is not listed as new (a line "new NAME"), or if
the file has no name map.
"""

import argparse
import sys


def plain(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--spef", required=True)
    parser.add_argument("--drop", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    drop = set()
    new = set()
    with open(args.drop) as handle:
        for line in handle:
            line = line.strip()
            if not line:
                continue
            if line.startswith("new "):
                new.add(plain(line[4:]))
            else:
                drop.add(plain(line))

    names = {}
    seen = set()
    dropped = 0
    kept = 0
    in_map = False
    skipping = False
    in_cap = False
    grounded = 0

    # first pass: the net of every pin node, from the *CONN sections
    pin_owner = {}
    with open(args.spef) as source:
        current = None
        for line in source:
            if line.startswith("*D_NET"):
                current = line.split()[1]
            elif current and (line.startswith("*I ") or line.startswith("*P ")):
                pin_owner[line.split()[1]] = current
            elif line.startswith("*END"):
                current = None

    def owner(node):
        """The name of the net that a node belongs to"""
        reference = pin_owner.get(node, node.split(":")[0])
        return names.get(reference, reference)

    with open(args.spef) as source, open(args.out, "w") as out:
        for line in source:
            if line.startswith("*NAME_MAP"):
                in_map = True
                out.write(line)
                continue
            if in_map:
                if line.startswith("*") and not line.startswith("*D_NET") and line[1:2].isdigit():
                    index, name = line.split(None, 1)
                    names[index] = plain(name.strip())
                    out.write(line)
                    continue
                if line.strip() == "":
                    out.write(line)
                    continue
                in_map = False
            if line.startswith("*D_NET"):
                reference = line.split()[1]
                name = names.get(reference, plain(reference))
                seen.add(name)
                skipping = name in drop
                if skipping:
                    dropped += 1
                else:
                    kept += 1
            if line.startswith("*CAP"):
                in_cap = True
            elif line.startswith("*"):
                in_cap = False
            if in_cap and not skipping:
                fields = line.split()
                if len(fields) == 4:
                    first, second = fields[1], fields[2]
                    if owner(second) in drop:
                        line = f"{fields[0]} {first} {fields[3]}\n"
                        grounded += 1
                    elif owner(first) in drop:
                        line = f"{fields[0]} {second} {fields[3]}\n"
                        grounded += 1
            if not skipping:
                out.write(line)
            if line.startswith("*END"):
                skipping = False
                in_cap = False
    if not names:
        sys.exit(f"spef_keep: {args.spef} has no name map")
    missing = sorted(drop - seen - new)
    if missing:
        sys.exit(f"spef_keep: {len(missing)} nets to drop are not in {args.spef}: {missing[:5]}")
    print(f"spef_keep: {args.out}: {kept} nets kept, {dropped} dropped, "
          f"{grounded} coupling capacitors to dropped nets grounded")


if __name__ == "__main__":
    main()
