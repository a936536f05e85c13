# run from the checkout: klayout -zz -r scripts/layout_picture.py (options: -rd design=NAME -rd odb=FILE -rd png=FILE
# -rd changes=FILE ...: change reports whose 'added NAME' and 'resized NAME' lines name cells drawn in colour)
import fnmatch
import os
import re
import subprocess

import pya

design = globals().get("design") or "melkweg_wc"
build = f"build/{design}"
odb = globals().get("odb") or next(
    (path for path in (f"{build}/final.odb", f"{build}/routed.odb") if os.path.exists(path)), f"{build}/final.odb")
png = globals().get("png") or "runs/layout.png"
width = int(globals().get("width") or 900)
height = int(globals().get("height") or 450)
change_files = (globals().get("changes") or "").split()

# klayout cannot read an .odb, so openroad prints the boxes and this script draws them
dump = f"""
read_db {{{odb}}}
set block [ord::get_db_block]
puts "picture: dbu [$block getDbUnitsPerMicron]"
foreach {{kind box}} [list die [$block getDieArea] core [$block getCoreArea]] {{
  puts "picture: $kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}}
foreach inst [$block getInsts] {{
  set master [$inst getMaster]
  set box [$inst getBBox]
  set type [$master getType]
  if {{[$master isBlock]}} {{
    puts "picture: macro [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$master getName] [$inst getName]"
  }} elseif {{[string match CORE* $type] && $type ni {{CORE_SPACER CORE_WELLTAP}}}} {{
    puts "picture: cell [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]"
  }}
}}
foreach bterm [$block getBTerms] {{
  if {{[$bterm getSigType] in {{POWER GROUND}}}} {{
    continue
  }}
  foreach bpin [$bterm getBPins] {{
    set box [$bpin getBBox]
    puts "picture: pin [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$bterm getName]"
  }}
}}
"""
result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "2", "-exit"],
                        input=dump, capture_output=True, text=True)
records = [line.split()[1:] for line in result.stdout.splitlines() if line.startswith("picture: ")]
if result.returncode != 0 or not records:
    raise RuntimeError(f"openroad could not read {odb}:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")

dbu = float(records[0][1])
boxes = {}
for record in records[1:]:
    box = pya.DBox(*(float(value) / dbu for value in record[1:5]))
    boxes.setdefault(record[0], []).append((box, record[5:]))
die = boxes["die"][0][0]

# cells that the change reports name, by kind; a named cell that the database lacks stops the picture
changed = {}
for path in change_files:
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) >= 2 and fields[0] in ("added", "resized"):
                # a new cell that a later report resizes stays an added one
                name = re.sub(r"^\{(.*)\}$", r"\1", fields[1])
                if changed.get(name) != "added":
                    changed[name] = fields[0]
if change_files and not changed:
    raise RuntimeError(f"no added or resized cell in {' '.join(change_files)}")
cell_names = {name for _, (name,) in boxes["cell"]}
unknown = sorted(name for name in changed if name not in cell_names)
if unknown:
    raise RuntimeError(f"{len(unknown)} changed cells are not in {odb}: {' '.join(unknown[:5])}")
core = boxes["core"][0][0]

# macro groups and the column width as the floorplan scripts set them
macro_text = open("flow/macros.tcl").read()
group_table = re.search(r"set groups \{\n(.*?)\n\}", macro_text, re.S).group(1)
groups = [line.split() for line in group_table.splitlines()]
edge_column = float(re.search(r"set edge_column ([0-9.]+)", macro_text).group(1))

group_names = {"flight": "in-flight"}
group_colors = {
    "tags": 0x2f6bb3,
    "dirty": 0xc9731c,
    "flight": 0xc23b48,
    "staging": 0x2e8b45,
    "queues": 0x7d4fae,
}
members = {name: [] for name, master, pattern in groups}
for box, (master, name) in boxes["macro"]:
    for group, group_master, pattern in groups:
        if master == group_master and fnmatch.fnmatchcase(name, pattern):
            members[group].append(box)
            break
    else:
        raise RuntimeError(f"macro {name} belongs to no group")

# pin families, drawn in this order so that the short runs among the fabric pins stay visible
families = [
    ("fab_in", r"fab_in", 0xb07a00),
    ("fab_out", r"fab_out", 0xb07a00),
    ("cmd/rsp", r"(cmd|rsp)_", 0x1f5fa8),
    ("egr/cpl", r"(egr|cpl)_", 0x1f8a70),
    ("ddr", r"ddr_", 0xb8323d),
    ("clocks, resets", r".*(_clk|_rst_n|_phase)$", 0x222222),
    ("scan", r"scan_", 0x8a4fb0),
    ("lite", r"lite_", 0x2e8b45),
]


def family_of(name):
    for index, (text, pattern, color) in enumerate(families):
        if re.match(pattern, name):
            return index
    raise RuntimeError(f"pin {name} matches no family")


def side_of(box):
    distances = {
        "west": box.left - die.left,
        "east": die.right - box.right,
        "south": box.bottom - die.bottom,
        "north": die.top - box.top,
    }
    return min(distances, key=distances.get)


# picture frame, with margins for the pin labels
scale = (width - 200) / die.width()
margin_x = (width / scale - die.width()) / 2
margin_y = (height / scale - die.height()) / 2
frame = pya.DBox(die.left - margin_x, die.bottom - margin_y, die.right + margin_x, die.top + margin_y)
pixel = 1.0 / scale

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
order = []


def layer(name, fill, frame_color=None, line=1, dither=0):
    index = layout.layer(len(order) + 1, 0, name)
    order.append((index, fill, frame_color if frame_color is not None else fill, line, dither))
    return index


def tint(color, amount):
    channels = [(color >> shift) & 0xff for shift in (16, 8, 0)]
    channels = [int(value + (255 - value) * amount) for value in channels]
    return (channels[0] << 16) | (channels[1] << 8) | channels[2]


def label(layer_index, text, size, anchor, align="center", rotate=False):
    horizontal = {"left": pya.HAlign.HAlignLeft, "center": pya.HAlign.HAlignCenter,
                  "right": pya.HAlign.HAlignRight}[align]
    shape = pya.DText(text, pya.DTrans(pya.DTrans.R90 if rotate else pya.DTrans.R0, anchor.x, anchor.y))
    shape.size = size * pixel
    shape.font = 2
    shape.halign = horizontal
    shape.valign = pya.VAlign.VAlignCenter
    top.shapes(layer_index).insert(shape)


def label_width(text, size):
    return 0.8 * size * pixel * len(text)


# the last layer in the list is drawn on top
die_fill = layer("die fill", 0xffffff)
core_layer = layer("core", 0xf4f5f7)
columns = layer("fabric columns", 0xfbeec4)
cells = layer("cells", 0xb3b8c0)
fabric_cells = layer("fabric flops", 0xd9a520)
resized_cells = layer("resized cells", 0x1a9bd7)
added_cells = layer("added cells", 0xe0201b)
macro_layers = {group: layer(group, tint(color, 0.78), color, line=2) for group, color in group_colors.items()}
outline = layer("die", 0x404040, line=1, dither=1)
pin_layers = [layer(text, color) for text, pattern, color in families]
pin_text_layers = [layer(text + " text", color) for text, pattern, color in families]
label_plate = layer("label plate", 0xffffff)
labels = layer("labels", 0x202020)
group_labels = {group: layer(group + " text", color) for group, color in group_colors.items()}

# block, core and fabric columns
top.shapes(die_fill).insert(die)
top.shapes(outline).insert(die)
top.shapes(core_layer).insert(core)
west_column = pya.DBox(core.left, core.bottom, core.left + edge_column, core.top)
east_column = pya.DBox(core.right - edge_column, core.bottom, core.right, core.top)
for column in (west_column, east_column):
    top.shapes(columns).insert(column)

# a changed cell is drawn at least two pixels wide so that a single gate shows
for box, (name,) in boxes["cell"]:
    kind = changed.get(name)
    if kind:
        center = box.center()
        half_x = max(box.width() / 2, pixel)
        half_y = max(box.height() / 2, pixel)
        mark = pya.DBox(center.x - half_x, center.y - half_y, center.x + half_x, center.y + half_y)
        top.shapes(added_cells if kind == "added" else resized_cells).insert(mark)
        continue
    inside = west_column.contains(box.center()) or east_column.contains(box.center())
    top.shapes(fabric_cells if inside else cells).insert(box)

# macros and their group names
for group, boxes_of_group in members.items():
    if not boxes_of_group:
        continue
    for box in boxes_of_group:
        top.shapes(macro_layers[group]).insert(box)
    bounds = pya.DBox()
    for box in boxes_of_group:
        bounds += box
    name = group_names.get(group, group)
    half_width = label_width(name, 15) / 2 + 4 * pixel
    center = bounds.center()
    if 2 * half_width > bounds.width():
        inward = 1 if center.y < core.center().y else -1
        center = pya.DPoint(center.x, center.y + inward * (bounds.height() / 2 + 14 * pixel))
    top.shapes(label_plate).insert(pya.DBox(center.x - half_width, center.y - 11 * pixel,
                                            center.x + half_width, center.y + 11 * pixel))
    label(group_labels[group], name, 15, center)

for column, name in ((west_column, "fabric stage 1"), (east_column, "fabric stage 2")):
    label(labels, name, 11, pya.DPoint(column.center().x, core.top - 0.3 * core.height()), rotate=True)

# pins as ticks outside the die edge
tick = 7 * pixel
minimum = 0.9 * pixel
centers = {}
for box, (name,) in boxes["pin"]:
    family = family_of(name)
    side = side_of(box)
    if side in ("west", "east"):
        low, high = box.bottom, box.top
        if high - low < minimum:
            low, high = (low + high - minimum) / 2, (low + high + minimum) / 2
        x = die.left - tick if side == "west" else die.right
        mark = pya.DBox(x, low, x + tick, high)
    else:
        low, high = box.left, box.right
        if high - low < minimum:
            low, high = (low + high - minimum) / 2, (low + high + minimum) / 2
        y = die.bottom - tick if side == "south" else die.top
        mark = pya.DBox(low, y, high, y + tick)
    top.shapes(pin_layers[family]).insert(mark)
    centers.setdefault((side, family), []).append((low + high) / 2)

# one label a family and side
# labels that would overlap are pushed apart along the edge and keep their family colors, so that the
# interleaved north pins can still be told apart
label_size = 12
gap = 10 * pixel
for side in ("west", "east", "south", "north"):
    placed = []
    for (family_side, family), positions in centers.items():
        if family_side == side:
            text = families[family][0]
            extent = label_size * pixel if side in ("west", "east") else label_width(text, label_size)
            placed.append([sum(positions) / len(positions), extent, family])
    if not placed:
        continue
    placed.sort()
    wanted = sum(entry[0] for entry in placed) / len(placed)
    for index in range(1, len(placed)):
        previous = placed[index - 1]
        lowest = previous[0] + (previous[1] + placed[index][1]) / 2 + gap
        placed[index][0] = max(placed[index][0], lowest)
    middle = sum(entry[0] for entry in placed) / len(placed)
    for position, extent, family in placed:
        position += wanted - middle
        offset = tick + 6 * pixel
        if side == "west":
            anchor, align = pya.DPoint(die.left - offset, position), "right"
        elif side == "east":
            anchor, align = pya.DPoint(die.right + offset, position), "left"
        elif side == "south":
            anchor, align = pya.DPoint(position, die.bottom - offset - label_size * pixel / 2), "center"
        else:
            anchor, align = pya.DPoint(position, die.top + offset + label_size * pixel / 2), "center"
        label(pin_text_layers[family], families[family][0], label_size, anchor, align)

# database name and size in the south-west corner, or the north-west one where the key is long
note = f"{design} {os.path.basename(odb)}, die {die.width():.1f} x {die.height():.1f} um"
note_y = frame.top - 12 * pixel if changed else frame.bottom + 12 * pixel
label(labels, note, 10, pya.DPoint(frame.left + 8 * pixel if changed else die.left, note_y), "left")

# key to the cell colors in the south-east corner
key_y = frame.bottom + 12 * pixel
keys = [(cells, "standard cells"), (fabric_cells, "fabric flops")]
if changed:
    keys += [(added_cells, "added"), (resized_cells, "resized")]
key_x = die.right - (sum(32 * pixel + label_width(name, 10) for _, name in keys) if changed else 215 * pixel)
for layer_index, name in keys:
    top.shapes(layer_index).insert(pya.DBox(key_x, key_y - 5 * pixel, key_x + 14 * pixel, key_y + 5 * pixel))
    label(labels, name, 10, pya.DPoint(key_x + 20 * pixel, key_y), "left")
    key_x += 20 * pixel + label_width(name, 10) + 12 * pixel

# draw
view = pya.LayoutView()
for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("text-visible", "true"),
                   ("apply-text-trans", "true"), ("cell-box-visible", "false")):
    view.set_config(key, value)
view.show_layout(layout, False)
view.clear_layers()
for index, fill, frame_color, line, dither in order:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layout.get_info(index).layer}/0@1"
    properties.fill_color = fill
    properties.frame_color = frame_color
    properties.width = line
    properties.dither_pattern = dither
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.save_image_with_options(png, width, height, 0, 3, 0, frame, False)
print(f"wrote {png} ({width} x {height}) from {odb}")
