#!/usr/bin/env python3
# Rail via stack moves from a grid analysis
"""Writes the cell moves of the grid ECO stage from a finished grid analysis.

Usage: grid_moves.py GRID_DIR FINAL_DEF CELL_LEF LEVEL OUTPUT SOURCE

SOURCE names the run whose analysis the moves come from, for the file's header.

Each via stack from a Metal1 rail to its strap carries the current of the
cells that the rail feeds. A stack over the start fraction of its bar gives up
its heaviest cells, one at a time, until its estimate is under the end
fraction. Each cell goes an even number of rows up or down, so that it keeps
its orientation and changes both rails, to the nearest free gap whose two
stacks stay under the destination fraction with it.
"""
import bisect
import collections
import re
import sys

grid_dir, final_def, cell_lef, level, output, run_name = sys.argv[1:7]
scale = 1.25
supply = 1.2
per_cut_ma = 0.010
start_fraction = 0.85
end_fraction = 0.75
destination_fraction = 0.7
reach_rows = (2, -2, 4, -4, 6, -6)
reach_x = 40.0
pitch = 75.6
least_watts = 2e-6


# Read the rail via stacks from the grid shapes, with their cut counts
def read_cuts(net):
    cuts = {}
    with open(f"{grid_dir}/shapes_{level}_{net}.txt") as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "via" and fields[1] == "Via1":
                x0, y0, x1, y1 = map(float, fields[2:6])
                cuts[(round((x0 + x1) / 2, 2), round((y0 + y1) / 2 * 100))] = int(fields[8])
    return cuts


cuts = {net: read_cuts(net) for net in ("VDD", "VSS")}
rail_stacks = {net: collections.defaultdict(list) for net in cuts}
for net in cuts:
    for x, y in cuts[net]:
        rail_stacks[net][y].append(x)
    for y in rail_stacks[net]:
        rail_stacks[net][y].sort()


# Find the stack of a rail nearest to a point
def nearest_stack(net, x, y_hundredths):
    xs = rail_stacks[net].get(y_hundredths)
    if not xs:
        return None
    index = bisect.bisect_left(xs, x)
    near = min(xs[max(0, index - 1):index + 1], key=lambda value: abs(value - x))
    return (near, y_hundredths)


# Read the stacks' currents: every Metal1 to Metal2 resistor on a rail
def read_stacks(net):
    stacks = collections.defaultdict(float)
    with open(f"{grid_dir}/em_{level}_{net}.csv") as handle:
        next(handle)
        for line in handle:
            fields = line.split(",")
            if fields[0] == "Metal1" and fields[3] == "Metal2" and round(float(fields[2]) * 100) in rail_stacks[net]:
                key = nearest_stack(net, float(fields[1]), round(float(fields[2]) * 100))
                if key is None or abs(key[0] - float(fields[1])) > 4.0:
                    sys.exit(f"grid moves: a {net} Via1 resistor at {fields[1]}, {fields[2]} has no stack")
                stacks[key] += float(fields[6]) * 1e3
    return stacks


stacks = {net: read_stacks(net) for net in ("VDD", "VSS")}
if not stacks["VDD"] or not stacks["VSS"]:
    sys.exit(f"grid moves: no rail via currents in {grid_dir}")


# Split a cell's current between the two stacks beside it on its rail, or
# give the nearest one all of it, which is how a destination is judged
def stack_parts(net, x, y_hundredths, nearest_whole=False):
    xs = rail_stacks[net].get(y_hundredths, [])
    index = bisect.bisect_left(xs, x)
    parts = []
    for near in xs[max(0, index - 1):index + 1]:
        part = max(0.0, 1.0 - abs(near - x) / pitch)
        if nearest_whole and abs(near - x) <= pitch / 2:
            part = 1.0
        parts.append(((near, y_hundredths), part))
    return parts


def bar(net, key):
    return cuts[net][key] * per_cut_ma


# Read each instance's power, the heaviest of the slices' tables
power = {}
for path in sorted(__import__("glob").glob(f"{grid_dir}/power_{level}_*.tsv")):
    with open(path) as handle:
        for line in handle:
            name, watts = line.rstrip("\n").split("\t")
            name = name.replace("\\", "")
            power[name] = max(power.get(name, 0.0), float(watts))
if not power:
    sys.exit(f"grid moves: no power tables of {level} in {grid_dir}")

# Read the cell widths
widths = {}
macro = None
with open(cell_lef) as handle:
    for line in handle:
        match = re.match(r"MACRO\s+(\S+)", line)
        if match:
            macro = match.group(1)
        match = re.match(r"\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", line)
        if match and macro:
            widths[macro] = float(match.group(1))

# Read rows, and the placed cells with their fill
rows = {}
cells = {}
raw_names = {}
fill = []
with open(final_def) as handle:
    text = handle.read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
    x, y, orient, count, step = match.groups()
    rows[int(y)] = (int(x), orient, int(count), int(step))
components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
for match in re.finditer(r"^\s*- (\S+) (\S+) .*?\+ (PLACED|FIXED) \( (\d+) (\d+) \) (\S+)", components, re.M):
    raw_name, master, status, x, y, orient = match.groups()
    name = raw_name.replace("\\", "")
    if master not in widths:
        continue
    raw_names[name] = raw_name
    entry = (name, master, int(x), int(y), orient, status)
    if master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
        fill.append(entry)
    else:
        cells[name] = entry
row_height = sorted(rows)[1] - sorted(rows)[0]
site = next(iter(rows.values()))[3]
print(f"grid moves: {len(cells)} cells, {len(fill)} fill cells, {len(rows)} rows")


# Rails of a cell: VSS at the bottom of a row drawn N, at the top of one drawn FS
def rails(y, orient):
    bottom, top = round(y / units * 100), round((y + row_height) / units * 100)
    return {"VSS": bottom, "VDD": top} if orient in ("N", "FN") else {"VSS": top, "VDD": bottom}


# Occupied sites of each row, with fill counted free
occupied = collections.defaultdict(list)
for name, master, x, y, orient, status in cells.values():
    occupied[y].append((x, x + round(widths[master] * units)))
for y in occupied:
    occupied[y].sort()


def free_at(y, x0, x1):
    if y not in rows:
        return False
    row_x, _, count, step = rows[y]
    if x0 < row_x or x1 > row_x + count * step:
        return False
    spans = occupied[y]
    index = bisect.bisect_left(spans, (x1, x1))
    for start, end in spans[max(0, index - 40):index + 1]:
        if start < x1 and end > x0:
            return False
    return True


def milliamps(watts):
    return watts * scale / supply * 1e3


# Judge every stack and choose the moves
moves = []
added = {net: collections.defaultdict(float) for net in stacks}
over = sorted(((current, net, key) for net in stacks for key, current in stacks[net].items()
               if current > start_fraction * bar(net, key)), reverse=True)
print(f"grid moves: {len(over)} stacks over {start_fraction:.0%} of their bar")
moved = set()
for current, net, key in over:
    stack_x = key[0]
    estimate = current + added[net][key]
    limit = bar(net, key)
    feeding = []
    for name, master, x, y, orient, status in cells.values():
        if status != "PLACED" or name in moved or rails(y, orient)[net] != key[1]:
            continue
        centre = (x + widths[master] * units / 2) / units
        share = 1.0 - abs(centre - stack_x) / pitch
        if share > 0 and power.get(name, 0.0) * share >= least_watts:
            feeding.append((power[name] * share, power[name], name, centre, share))
    feeding.sort(reverse=True)
    print(f"grid moves: {net} stack at ({stack_x}, {key[1] / 100}) carries {current:.4f} mA, "
          f"{current / limit:.0%} of {limit:.3f} mA, fed by {len(feeding)} cells")
    for contribution, watts, name, centre, share in feeding:
        if estimate <= end_fraction * limit:
            break
        _, master, x, y, orient, _ = cells[name]
        width = round(widths[master] * units)
        found = None
        for rows_away in reach_rows:
            new_y = y + rows_away * row_height
            if new_y not in rows:
                continue
            for steps in sorted(range(-int(reach_x * units / site), int(reach_x * units / site) + 1), key=abs):
                new_x = x + steps * site
                if not free_at(new_y, new_x, new_x + width):
                    continue
                new_rails = rails(new_y, orient)
                new_centre = (new_x + width / 2) / units
                fits = True
                targets = []
                for rail_net in ("VDD", "VSS"):
                    for target, part in stack_parts(rail_net, new_centre, new_rails[rail_net], nearest_whole=True):
                        load = stacks[rail_net].get(target, 0.0) + added[rail_net][target] + milliamps(watts) * part
                        if load > destination_fraction * bar(rail_net, target):
                            fits = False
                        targets.append((rail_net, target, part))
                if fits:
                    found = (new_x, new_y, targets)
                    break
            if found:
                break
        if not found:
            print(f"grid moves: no free place with grid room for {name} ({master}, {watts * 1e6:.1f} uW)")
            continue
        new_x, new_y, targets = found
        for rail_net, target, part in targets:
            added[rail_net][target] += milliamps(watts) * part
        for rail_net, rail_y in rails(y, orient).items():
            for source, part in stack_parts(rail_net, centre, rail_y):
                added[rail_net][source] -= milliamps(watts) * part
        occupied[new_y].append((new_x, new_x + width))
        occupied[new_y].sort()
        estimate -= milliamps(watts) * share
        moved.add(name)
        moves.append((name, master, x, y, new_x, new_y, watts))
        print(f"grid moves: {name} ({master}, {watts * 1e6:.1f} uW) from ({x / units}, {y / units}) "
              f"to ({new_x / units}, {new_y / units}), stack estimate {estimate:.4f} mA")
    if estimate > start_fraction * limit:
        sys.exit(f"grid moves: the {net} stack at ({stack_x}, {key[1] / 100}) keeps an estimate of {estimate:.4f} mA")

with open(output, "w") as handle:
    handle.write("# Grid ECO moves of the rail via stacks\n")
    handle.write(f"# Generated by flow/grid_moves.py from the grid analysis of {level} in {run_name}.\n")
    handle.write("# Each line names a cell, its master, its place in the clock-fix database\n")
    handle.write("# and its new place, in um.\n")
    handle.write("set grid_moves {\n")
    for name, master, x, y, new_x, new_y, watts in moves:
        handle.write(f"    {{{{{raw_names[name]}}} {master} {x / units} {y / units} {new_x / units} {new_y / units}}}\n")
    handle.write("}\n")
print(f"grid moves: {len(moves)} cells to move, written to {output}")
