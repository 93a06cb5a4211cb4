import re
from collections import Counter, defaultdict

import pya

CELLS = cells  # noqa: F821 (klayout -rd cells=...)
IMAGE = image  # noqa: F821 (klayout -rd image=...)
TABLE = table  # noqa: F821 (klayout -rd table=...)

# Nets with more loads than this (clocks, resets, scan enable, broadcast buses) take no part in the
# first search, so that a cell is not claimed through a net that reaches every unit.
FANOUT_LIMIT = 32

UNITS = [
    ("u_bridge", "packet bridge", 0x8C564B),
    ("u_command", "command", 0xE377C2),
    ("u_sequencer", "sequencer", 0xD62728),
    ("u_solver", "solver", 0xFF7F0E),
    ("u_accum", "accumulator file", 0x1F77B4),
    ("gen_lane[0]", "lane 0", 0x17BECF),
    ("gen_lane[1]", "lane 1", 0x9467BD),
    ("gen_lane[2]", "lane 2", 0x393B79),
    ("u_capture", "capture, mux and write", 0xBCBD22),
    ("u_capture.gen_bank", "capture, bank registers", 0x6B6B00),
    ("u_condition", "conditioning", 0x2CA02C),
    ("u_basis", "basis", 0x98DF8A),
    ("u_coef_port", "coefficient port", 0x000080),
    ("top", "port registers", 0x000000),
]
SPARE_COLOURS = [0xF7B6D2, 0xC49C94, 0xDBDB8D, 0x9EDAE5, 0xC5B0D5, 0xFF9896]
UNASSIGNED = ("unassigned", "not assigned", 0xC7C7C7)


def unescape(name):
    return name.replace("\\[", "[").replace("\\]", "]")


def unit_of_name(name):
    if name.startswith("u_capture.gen_bank["):
        return "u_capture.gen_bank"
    match = re.match(r"^(u_[a-z_]+|gen_lane\[\d+\])\.", name)
    if match:
        return match.group(1)
    if "$_" in name:
        return "top"
    return None


# READ
die = None
instances = {}
nets = []
with open(CELLS) as file:
    for line in file:
        fields = line.rstrip("\n").split("\t")
        if len(fields) != {"die": 5, "inst": 8, "net": 4}.get(fields[0]):
            raise RuntimeError(f"{CELLS}: line not understood: {line.strip()}")
        if fields[0] == "die":
            die = [float(value) for value in fields[1:5]]
        elif fields[0] == "inst":
            name, master, kind = unescape(fields[1]), fields[2], fields[3]
            box = [float(value) for value in fields[4:8]]
            instances[name] = (master, kind, box)
        else:
            drivers = [unescape(item) for item in fields[2].split()]
            loads = [unescape(item) for item in fields[3].split()]
            nets.append((drivers, loads))
if die is None or not instances:
    raise RuntimeError(f"{CELLS}: no die or no instances")

standard_cells = {name for name, (master, kind, box) in instances.items() if kind == "cell"}
macros = {name for name, (master, kind, box) in instances.items() if kind == "macro"}

# NAMED CELLS
unit = {}
for name in standard_cells:
    found = unit_of_name(name)
    if found:
        unit[name] = found
named = len(unit)

# FAN-IN AND FAN-OUT
# Each driver is joined to each of its loads, and loads of one net are not joined to each other.
near = defaultdict(set)
far = defaultdict(set)
for drivers, loads in nets:
    members = [item for item in drivers + loads if item in standard_cells]
    pairs = [(driver, load) for driver in drivers for load in loads if driver in standard_cells and load in standard_cells]
    graph = near if len(members) - 1 <= FANOUT_LIMIT else far
    for driver, load in pairs:
        graph[driver].add(load)
        graph[load].add(driver)

# NEAREST NAMED CELL
# Breadth-first from every named cell at once. A cell reached first at distance d takes the unit
# that most of its neighbours at distance d - 1 carry, ties going to the earlier unit in the list.
order = {key: index for index, (key, label, colour) in enumerate(UNITS)}
distance_counts = Counter()


def spread(graph, frontier, step):
    while frontier:
        votes = defaultdict(Counter)
        for cell in frontier:
            for neighbour in graph[cell]:
                if neighbour not in unit:
                    votes[neighbour][unit[cell]] += 1
        if not votes:
            break
        for cell, counter in votes.items():
            unit[cell] = min(counter, key=lambda key: (-counter[key], order.get(key, len(order)), key))
        distance_counts[step] += len(votes)
        frontier = set(votes)
        step += 1
    return step


steps = spread(near, set(unit), 1)
merged = defaultdict(set)
for graph in (near, far):
    for cell, neighbours in graph.items():
        merged[cell] |= neighbours
spread(merged, set(unit), steps)
for name in standard_cells:
    unit.setdefault(name, UNASSIGNED[0])

# UNIT TABLE
known = [key for key, label, colour in UNITS]
extra = sorted(set(unit.values()) - set(known) - {UNASSIGNED[0]})
legend = [entry for entry in UNITS if entry[0] in set(unit.values())]
legend += [(key, key, SPARE_COLOURS[index % len(SPARE_COLOURS)]) for index, key in enumerate(extra)]
if UNASSIGNED[0] in set(unit.values()):
    legend.append(UNASSIGNED)


def percentile(values, fraction):
    values = sorted(values)
    return values[min(len(values) - 1, int(fraction * len(values)))]


rows = []
for key, label, colour in legend:
    members = [name for name in standard_cells if unit[name] == key]
    area = sum((instances[name][2][2] - instances[name][2][0]) * (instances[name][2][3] - instances[name][2][1]) for name in members)
    xs = [(instances[name][2][0] + instances[name][2][2]) / 2 for name in members]
    ys = [(instances[name][2][1] + instances[name][2][3]) / 2 for name in members]
    by_name = sum(1 for name in members if unit_of_name(name) == key)
    rows.append((key, label, len(members), by_name, area, sum(xs) / len(xs), sum(ys) / len(ys),
                 percentile(xs, 0.1), percentile(xs, 0.9), percentile(ys, 0.1), percentile(ys, 0.9)))

with open(TABLE, "w") as file:
    file.write(f"# generated by flow/save_unit_image.tcl and flow/save_unit_image.py from {CELLS}\n")
    file.write(f"# {len(standard_cells)} cells, {named} assigned by name, the rest by the nearest named cell "
               f"(fanout limit {FANOUT_LIMIT} in the first search)\n")
    file.write("# distance " + " ".join(f"{step}:{count}" for step, count in sorted(distance_counts.items())) + "\n")
    file.write(f"{'unit':<22} {'cells':>7} {'by name':>7} {'area um2':>10} {'x mean':>8} {'y mean':>7} "
               f"{'x 10%':>7} {'x 90%':>7} {'y 10%':>7} {'y 90%':>7}\n")
    for key, label, count, by_name, area, x, y, x10, x90, y10, y90 in rows:
        file.write(f"{key:<22} {count:>7} {by_name:>7} {area:>10.0f} {x:>8.1f} {y:>7.1f} "
                   f"{x10:>7.1f} {x90:>7.1f} {y10:>7.1f} {y90:>7.1f}\n")
print(open(TABLE).read())

# LAYOUT OF BOXES
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("units")
generator = pya.TextGenerator.default_generator()


def text(string, x, y, height):
    region = generator.text(string, layout.dbu, height / 0.8)
    return region.moved(int(x / layout.dbu), int(y / layout.dbu))


def box(values):
    return pya.Box(*[int(round(value / layout.dbu)) for value in values])


layers = {}
for index, (key, label, colour) in enumerate(legend):
    layers[key] = layout.layer(index + 1, 0)
macro_layer = layout.layer(100, 0)
outline_layer = layout.layer(101, 0)
text_layer = layout.layer(102, 0)

for name in standard_cells:
    top.shapes(layers[unit[name]]).insert(box(instances[name][2]))
for name in sorted(macros):
    values = instances[name][2]
    top.shapes(macro_layer).insert(box(values))
    short = re.sub(r"^u_capture\.gen_bank\[(\d)\]\.u_(composite|feedback)\.u_macro$", r"\2 bank \1", name)
    top.shapes(text_layer).insert(text(short, values[0] + 10, (values[1] + values[3]) / 2 - 10, 20))
top.shapes(outline_layer).insert(box(die))

# LEGEND
# Below the die, in four columns.
width = die[2] - die[0]
row_height = 40
columns = 4
column_width = width / columns
legend_top = die[1] - 30
for index, (key, label, colour) in enumerate(legend):
    x = die[0] + (index % columns) * column_width
    y = legend_top - (index // columns + 1) * row_height
    count = next(row[2] for row in rows if row[0] == key)
    top.shapes(layers[key]).insert(box([x, y, x + 50, y + 28]))
    top.shapes(text_layer).insert(text(f"{label} ({count:,} cells)", x + 65, y + 2, 24))
x = die[0] + (len(legend) % columns) * column_width
y = legend_top - (len(legend) // columns + 1) * row_height
top.shapes(macro_layer).insert(box([x, y, x + 50, y + 28]))
top.shapes(text_layer).insert(text("SRAM", x + 65, y + 2, 24))
title = CELLS.rsplit("/", 1)[-1].replace("_cells.txt", "")
top.shapes(text_layer).insert(text(f"{title}: cells by unit, drawn by flow/save_unit_image.tcl", die[0], die[3] + 15, 28))

# RENDER
view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()


def add_layer(layer_index, fill, frame, dither=0):
    properties = pya.LayerPropertiesNode()
    properties.source_layer = layout.get_info(layer_index).layer
    properties.source_datatype = 0
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = dither
    view.insert_layer(view.end_layers(), properties)


add_layer(macro_layer, 0xE8E8E8, 0x606060)
for key, label, colour in legend:
    add_layer(layers[key], colour, colour)
add_layer(outline_layer, 0xFFFFFF, 0x000000, 1)
add_layer(text_layer, 0x000000, 0x000000)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()

bottom = legend_top - ((len(legend) + 1 + columns - 1) // columns + 1) * row_height
target = pya.DBox(die[0] - 20, bottom, die[2] + 20, die[3] + 60)
pixels_wide = 2400
pixels_high = int(pixels_wide * target.height() / target.width())
view.save_image_with_options(IMAGE, pixels_wide, pixels_high, 0, 2, 0, target, False)
print(f"saved {IMAGE}")
