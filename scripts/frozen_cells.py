# Cells of the start layout kept in the final layout
import argparse
import re
import sys

FILLER = re.compile(r"^sg13g2_fill_\d+$")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def components(path):
    cells = {}
    inside = False
    expected = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                inside = True
                expected = int(line.split()[1])
                count = 0
                continue
            if inside and line.startswith("END COMPONENTS"):
                break
            if inside and line.strip().startswith("-"):
                count += 1
                match = COMPONENT.match(line)
                if not match:
                    print(f"frozen_cells: FAIL, cannot read '{line.strip()}' in {path}")
                    sys.exit(1)
                name, master, x, y, orient = match.groups()
                cells[name] = (master, int(x), int(y), orient)
    if expected is None or count != expected:
        print(f"frozen_cells: FAIL, {path} lists {count if expected is not None else 'no'} components against {expected}")
        sys.exit(1)
    return cells


def nets(path):
    wiring = {}
    name = None
    inside = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("NETS "):
                inside = True
                continue
            if inside and line.startswith("END NETS"):
                break
            if not inside:
                continue
            words = line.split()
            if words[:1] == ["-"]:
                name = words[1].replace("\\", "")
                wiring[name] = []
            elif name is not None:
                wiring[name].append(line.strip())
    if not inside or not wiring:
        print(f"frozen_cells: FAIL, no NETS section in {path}")
        sys.exit(1)
    return wiring


parser = argparse.ArgumentParser()
parser.add_argument("start_def")
parser.add_argument("final_def")
parser.add_argument("--metal-only", action="store_true", help="no cell added or resized, fillers kept too")
parser.add_argument("--changed-nets", help="list of the nets whose wiring may differ, first column")
args = parser.parse_args()
start_def, final_def = args.start_def, args.final_def
start = components(start_def)
final = components(final_def)
print(f"frozen_cells: {len(start)} components in {start_def}, {len(final)} in {final_def}")

# Compare every cell of the start but the fillers, which the ECO may take out or add
removed = []
moved = []
resized = 0
for name, (master, x, y, orient) in start.items():
    if FILLER.match(master) and not args.metal_only:
        continue
    if name not in final:
        removed.append(name)
        continue
    final_master, final_x, final_y, final_orient = final[name]
    if (final_x, final_y, final_orient) != (x, y, orient):
        moved.append(name)
    if final_master != master:
        resized += 1
added = sum(1 for name, (master, *_) in final.items()
            if name not in start and (args.metal_only or not FILLER.match(master)))
print(f"frozen_cells: {len(removed)} removed, {len(moved)} moved, {resized} resized, {added} added")
for name in (removed + moved)[:10]:
    print(f"frozen_cells: {'removed' if name in removed else 'moved'} {name}")
failed = bool(removed or moved)
if args.metal_only and (added or resized):
    print("frozen_cells: a metal-only change adds or resizes no cell")
    failed = True

# Compare the wiring of every net, which only the listed nets may change
if args.changed_nets:
    allowed = {line.split("\t")[0].strip() for line in open(args.changed_nets) if line.strip()}
    before = nets(start_def)
    after = nets(final_def)
    differ = sorted(name for name in set(before) | set(after) if before.get(name) != after.get(name))
    unlisted = [name for name in differ if name not in allowed]
    print(f"frozen_cells: {len(differ)} nets differ in wiring or pins, {len(allowed)} listed as changed, "
          f"{len(unlisted)} not listed")
    for name in unlisted[:10]:
        print(f"frozen_cells: {name} changed without being listed")
    failed = failed or bool(unlisted)
if failed:
    print("frozen_cells: FAIL")
    sys.exit(1)
print("frozen_cells: PASS, every cell of the start stands where it stood")
