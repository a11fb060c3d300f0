"""Copy a SPEF without the parasitics of the named nets.

Usage: python3 spef_without.py IN.spef OUT.spef NET...

A net whose pins an ECO step has changed keeps a stale extraction in the stage's SPEF (a moved clock
pin has no wire in it); without its block the timer keeps the placement estimate for that net. Each
named net must have a block in the input, or the copy fails.
"""

import sys


def main(argv):
    if len(argv) < 4:
        sys.exit("usage: spef_without.py IN.spef OUT.spef NET...")
    source, target, nets = argv[1], argv[2], set(argv[3:])
    indices = {}
    dropped = set()
    skipping = False
    in_map = False
    with open(source) as text, open(target, "w") as out:
        for line in text:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line[1:2].isdigit():
                in_map = False
            if in_map:
                fields = line.split()
                if len(fields) == 2 and fields[1].replace("\\", "") in nets:
                    indices[fields[0]] = fields[1].replace("\\", "")
            if line.startswith("*D_NET") or line.startswith("*R_NET"):
                name = line.split()[1]
                name = indices.get(name, name.replace("\\", ""))
                skipping = name in nets
                if skipping:
                    dropped.add(name)
            if not skipping:
                out.write(line)
            elif line.startswith("*END"):
                skipping = False
    missing = nets - dropped
    if missing:
        sys.exit("spef_without: no parasitics for " + " ".join(sorted(missing)) + " in " + source)
    print(f"spef_without: {len(dropped)} nets left out of {target}")


if __name__ == "__main__":
    main(sys.argv)
