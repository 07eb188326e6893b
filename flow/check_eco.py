#!/usr/bin/env python3
# ============================================================================
# check_eco.py : ECO budget, macros and grid against the base
# ============================================================================
# usage: check_eco.py BASE_FACTS ECO_FACTS
#        check_eco.py --hold-only FACTS   (hold-buffer share of one layout)

import sys
from collections import Counter

TOUCHED_SHARE = 0.04
HOLD_SHARE = 0.10
HOLD_MASTERS = ("sg13g2_dlygate4sd1_1", "sg13g2_dlygate4sd2_1", "sg13g2_dlygate4sd3_1")


def read_facts(path):
    cells = {}
    wires = Counter()
    dbu = None
    with open(path) as facts:
        for line in facts:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "dbu":
                dbu = int(fields[1])
            elif fields[0] == "inst":
                name, master, kind, x, y, orient, status, width, height = fields[1:]
                cells[name] = (master, kind, int(x), int(y), orient, status, int(width), int(height))
            elif fields[0] == "swire":
                wires[tuple(fields[1:])] += 1
    if dbu is None or not cells or not wires:
        sys.exit(f"check_eco: {path} holds no cells, grid wires or units")
    return dbu, cells, wires


# Fill cells carry no logic and are placed again around every added cell,
# so they are left out of the count and of the area.
def standard(cell):
    return cell[1].startswith("CORE") and cell[1] != "CORE_SPACER"


def is_hold(name, cell):
    return cell[0] in HOLD_MASTERS or name.startswith("hold")


def area(cell, dbu):
    return cell[6] * cell[7] / dbu / dbu


def hold_share(cells, dbu):
    cell_area = sum(area(cell, dbu) for cell in cells.values())
    names = [name for name, cell in cells.items() if is_hold(name, cell)]
    hold_area = sum(area(cells[name], dbu) for name in names)
    return names, hold_area, cell_area


# A layout without an ECO (the compact derivative) is held to the hold
# share alone.
if len(sys.argv) == 3 and sys.argv[1] == "--hold-only":
    dbu, cells, _ = read_facts(sys.argv[2])
    cells = {name: cell for name, cell in cells.items() if standard(cell)}
    names, hold_area, cell_area = hold_share(cells, dbu)
    share = hold_area / cell_area
    print(f"hold_check: {len(names)} hold buffers, {hold_area:.1f} um2 of {cell_area:.1f} um2 "
          f"({100.0 * share:.2f}%, at most {100.0 * HOLD_SHARE:.0f}%)")
    if share > HOLD_SHARE:
        print(f"FAIL hold: hold buffers take {100.0 * share:.2f}% of the standard-cell area")
        sys.exit(1)
    print("hold_check: passed")
    sys.exit(0)

dbu, base, base_wires = read_facts(sys.argv[1])
_, eco, eco_wires = read_facts(sys.argv[2])
failures = []

# ----------------------------------------------------------------------------
# Touched standard cells
# ----------------------------------------------------------------------------

base_cells = {name: cell for name, cell in base.items() if standard(cell)}
eco_cells = {name: cell for name, cell in eco.items() if standard(cell)}
added = [name for name in eco_cells if name not in base_cells]
removed = [name for name in base_cells if name not in eco_cells]
resized = [name for name in eco_cells if name in base_cells and eco_cells[name][0] != base_cells[name][0]]
moved = [name for name in eco_cells if name in base_cells and eco_cells[name][0] == base_cells[name][0]
         and eco_cells[name][2:5] != base_cells[name][2:5]]
touched = len(added) + len(removed) + len(resized) + len(moved)
budget = int(TOUCHED_SHARE * len(base_cells))
print(f"eco_check: cells   {len(base_cells)} standard cells in the base, {len(added)} added, "
      f"{len(removed)} removed, {len(resized)} resized, {len(moved)} moved: {touched} touched "
      f"({100.0 * touched / len(base_cells):.2f}%, at most {budget})")
if touched > budget:
    failures.append(f"cells: {touched} standard cells touched, over the budget of {budget}")

# ----------------------------------------------------------------------------
# Hold buffers
# ----------------------------------------------------------------------------

hold_names, hold_area, cell_area = hold_share(eco_cells, dbu)
new_hold = [name for name in hold_names if name not in base_cells]
new_hold_area = sum(area(eco_cells[name], dbu) for name in new_hold)
share = hold_area / cell_area
print(f"eco_check: hold    {len(hold_names)} hold buffers, {hold_area:.1f} um2 of {cell_area:.1f} um2 "
      f"({100.0 * share:.2f}%, at most {100.0 * HOLD_SHARE:.0f}%); the ECO added {len(new_hold)}, "
      f"{new_hold_area:.1f} um2")
if share > HOLD_SHARE:
    failures.append(f"hold: hold buffers take {100.0 * share:.2f}% of the standard-cell area")

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

base_macros = {name: cell for name, cell in base.items() if cell[1] == "BLOCK"}
eco_macros = {name: cell for name, cell in eco.items() if cell[1] == "BLOCK"}
changed = sorted(name for name in base_macros.keys() | eco_macros.keys()
                 if base_macros.get(name, (None,) * 5)[:5] != eco_macros.get(name, (None,) * 5)[:5])
print(f"eco_check: macros  {len(eco_macros)} macros, {len(changed)} moved, turned, swapped, added or removed")
if not base_macros:
    failures.append("macros: the base holds no macro")
for name in changed:
    failures.append(f"macros: {name} differs from the base: {base_macros.get(name)} against {eco_macros.get(name)}")

# ----------------------------------------------------------------------------
# Grid wires
# ----------------------------------------------------------------------------

def by_layer(wires):
    counts = Counter()
    for key, count in wires.items():
        counts[key[1]] += count
    return counts

missing = by_layer(base_wires - eco_wires)
extra = by_layer(eco_wires - base_wires)
layers = by_layer(base_wires)
print(f"eco_check: grid    {sum(base_wires.values())} special shapes in the base "
      f"(Metal1 {layers['Metal1']}, Metal5 {layers['Metal5']}, TopMetal1 {layers['TopMetal1']}), "
      f"{sum(missing.values())} missing, {sum(extra.values())} added")
if not layers["Metal1"] or not layers["Metal5"]:
    failures.append("grid: the base holds no Metal1 or Metal5 grid wires")
for layer in sorted(missing.keys() | extra.keys()):
    failures.append(f"grid: {layer} special shapes differ: {missing[layer]} missing, {extra[layer]} added")

for failure in failures:
    print(f"FAIL {failure}")
print(f"check_eco: {'failed' if failures else 'passed'}")
sys.exit(1 if failures else 0)
