# Cells of the start layout kept in the final layout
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


start_def, final_def = sys.argv[1], sys.argv[2]
start = components(start_def)
final = components(final_def)
print(f"frozen_cells: {len(start)} components in {start_def}, {len(final)} in {final_def}")

# Compare every cell of the start but the fillers, which the ECO may take out or add
removed = []
moved = []
resized = 0
for name, (master, x, y, orient) in start.items():
    if FILLER.match(master):
        continue
    if name not in final:
        removed.append(name)
        continue
    final_master, final_x, final_y, final_orient = final[name]
    if (final_x, final_y, final_orient) != (x, y, orient):
        moved.append(name)
    if final_master != master:
        resized += 1
added = sum(1 for name, (master, *_) in final.items() if name not in start and not FILLER.match(master))
print(f"frozen_cells: {len(removed)} removed, {len(moved)} moved, {resized} resized, {added} added")
for name in (removed + moved)[:10]:
    print(f"frozen_cells: {'removed' if name in removed else 'moved'} {name}")
if removed or moved:
    print("frozen_cells: FAIL")
    sys.exit(1)
print("frozen_cells: PASS, every cell of the start stands where it stood")
