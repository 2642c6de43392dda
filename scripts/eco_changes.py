# ECO change list: what an ECO did to its start database's cells and clock tree
#
# The list names the cells that a [frozen] configuration's except takes: start
# cells removed or moved, and the clock tree's changes (clocked cells added, start
# cells whose clock comes from another driver, clock drivers of another master).
# Names are written with '.' between levels and without escapes.
#
#   openroad -exit -no_init -python scripts/eco_changes.py dump DB TSV
#   python3 scripts/eco_changes.py compare START.tsv FINAL.tsv OUT.tsv
#   python3 scripts/eco_changes.py except CHANGES.tsv
#
# 'except' prints the change list's names as the TOML array that a [frozen] table's
# except holds, sorted, a hundred characters a line at most.
import sys


def plain(name):
    return name.replace("\\", "").replace("/", ".")


def dump(database, path):
    from openroad import Design, Tech
    tech = Tech()
    design = Design(tech)
    design.readDb(database)
    block = design.getBlock()
    with open(path, "w") as out:
        for inst in block.getInsts():
            master = inst.getMaster()
            outputs = [mterm for mterm in master.getMTerms()
                       if mterm.getIoType() == "OUTPUT" and mterm.getSigType() not in ("POWER", "GROUND")]
            if not outputs:
                continue
            x, y = inst.getLocation()
            clocks = []
            drives_clock = False
            for iterm in inst.getITerms():
                net = iterm.getNet()
                if net is None or net.getSigType() != "CLOCK":
                    continue
                if iterm.isOutputSignal():
                    drives_clock = True
                elif iterm.isInputSignal():
                    drivers = [other.getInst().getName() for other in net.getITerms() if other.isOutputSignal()]
                    drivers += [bterm.getName() for bterm in net.getBTerms()]
                    clocks.append(iterm.getMTerm().getName() + "=" + "+".join(sorted(plain(d) for d in drivers)))
            out.write("\t".join([plain(inst.getName()), master.getName(), f"{x} {y} {inst.getOrient()}",
                                 " ".join(sorted(clocks)), "1" if drives_clock else "0"]) + "\n")


def read(path):
    cells = {}
    with open(path) as handle:
        for line in handle:
            name, master, place, clocks, drives = line.rstrip("\n").split("\t")
            cells[name] = (master, place, clocks, drives == "1")
    if not cells:
        raise SystemExit(f"eco_changes: no cells in {path}")
    return cells


def compare(start_path, final_path, out_path):
    start, final = read(start_path), read(final_path)
    rows = []
    for name, (master, place, clocks, drives) in sorted(start.items()):
        if name not in final:
            rows.append((name, "removed", master))
            continue
        now = final[name]
        if now[1] != place:
            rows.append((name, "moved", f"{place} to {now[1]}"))
        if now[2] != clocks:
            rows.append((name, "clock", f"clock {clocks or 'none'} to {now[2] or 'none'}"))
        elif (drives or now[3]) and now[0] != master:
            rows.append((name, "clock", f"clock driver {master} to {now[0]}"))
    for name, (master, place, clocks, drives) in sorted(final.items()):
        if name not in start and (clocks or drives):
            rows.append((name, "clock", f"added {master} on {clocks or 'nothing'}"))
    with open(out_path, "w") as out:
        for row in rows:
            out.write("\t".join(row) + "\n")
    kinds = {}
    for _, kind, _ in rows:
        kinds[kind] = kinds.get(kind, 0) + 1
    print("eco_changes: " + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())) if rows
          else "eco_changes: no change")


def except_array(changes_path):
    names = sorted({line.split("\t")[0] for line in open(changes_path) if line.strip()})
    if not names:
        raise SystemExit(f"eco_changes: {changes_path} names no change")
    lines, line = [], " "
    for name in names:
        item = f' "{name}",'
        if len(line) + len(item) > 100:
            lines.append(line.rstrip())
            line = " "
        line += item
    lines.append(line.rstrip().rstrip(","))
    print("except = [")
    print("\n".join(lines))
    print("]")


def main(argv):
    if len(argv) == 3 and argv[0] == "dump":
        dump(argv[1], argv[2])
    elif len(argv) == 4 and argv[0] == "compare":
        compare(*argv[1:])
    elif len(argv) == 2 and argv[0] == "except":
        except_array(argv[1])
    else:
        raise SystemExit(__doc__ if __doc__ else "usage: dump DB TSV | compare START FINAL OUT")


if __name__ == "__main__":
    main(sys.argv[1:])
