"""Lists the cells that an ECO added, removed, resized or moved, from the released and the ECO's final DEF.

Fill, decap and tap cells are left out, since the ECO takes the fill out and puts it back.
usage: python3 scripts/eco_changes.py RELEASED.def ECO.def
"""
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def components(path):
    cells = {}
    inside = False
    with open(path) as channel:
        for line in channel:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = COMPONENT.match(line)
                if match is None:
                    if line.lstrip().startswith("-"):
                        sys.exit(f"eco_changes: unread component line in {path}: {line.strip()}")
                    continue
                name, master, x, y, orient = match.groups()
                if not re.search(r"__(fill|decap|tapvpwrvgnd)_", master):
                    cells[name] = (master.replace("sky130_fd_sc_hd__", ""), int(x) / 1000, int(y) / 1000, orient)
    if not cells:
        sys.exit(f"eco_changes: no placed component in {path}")
    return cells


before = components(sys.argv[1])
after = components(sys.argv[2])
added = sorted(set(after) - set(before))
removed = sorted(set(before) - set(after))
resized = sorted(name for name in set(before) & set(after) if before[name][0] != after[name][0])
moved = sorted(name for name in set(before) & set(after)
               if before[name][0] == after[name][0] and before[name][1:] != after[name][1:])

print(f"added {len(added)}, removed {len(removed)}, resized {len(resized)}, moved {len(moved)}")
for name in added:
    master, x, y, orient = after[name]
    print(f"added    {name:40s} {master:16s} ({x:.2f}, {y:.2f})")
for name in removed:
    print(f"removed  {name:40s} {before[name][0]}")
for name in resized:
    master, x, y, orient = after[name]
    print(f"resized  {name:40s} {before[name][0]} to {master}, ({before[name][1]:.2f}, {before[name][2]:.2f}) to ({x:.2f}, {y:.2f})")
for name in moved:
    master, x, y, orient = after[name]
    print(f"moved    {name:40s} {master:16s} ({before[name][1]:.2f}, {before[name][2]:.2f}) to ({x:.2f}, {y:.2f})")
