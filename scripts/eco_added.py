#!/usr/bin/env python3
# Cells an ECO added, removed and resized against its start

import argparse
import re
import sys

# Fill and antenna diodes carry no logic, and sign-off's [frozen] counts leave them out
PHYSICAL = re.compile(r"^sg13g2_(fill_\d+|antennanp)$")


def components(path):
    cells = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                fields = line.split()
                if len(fields) >= 3 and fields[0] == "-":
                    cells[fields[1].replace("\\", "")] = fields[2]
    if not cells:
        sys.exit(f"eco_added: no components in {path}")
    return cells


def main():
    parser = argparse.ArgumentParser(description="List the cells that an ECO added, without fill and diodes")
    parser.add_argument("--start", required=True, help="DEF of the start database")
    parser.add_argument("--final", required=True, help="DEF of the ECO's final database")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    start = {name: master for name, master in components(args.start).items() if not PHYSICAL.match(master)}
    final = {name: master for name, master in components(args.final).items() if not PHYSICAL.match(master)}
    added = sorted(name for name in final if name not in start)
    removed = sorted(name for name in start if name not in final)
    resized = sorted(name for name in final if name in start and final[name] != start[name])

    # Write the added cells for the layout picture
    with open(args.out, "w") as handle:
        handle.write(f"# cells in {args.final} and not in {args.start}, fill and diodes left out\n")
        for name in added:
            handle.write(f"{name} {final[name]}\n")
    print(f"eco_added: {len(added)} added, {len(removed)} removed, {len(resized)} resized, "
          f"of {len(start)} start cells; list in {args.out}")


if __name__ == "__main__":
    main()
