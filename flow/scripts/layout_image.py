import re

import pya

# MACRO SIZES
sizes = {}
for lef in lefs.split():
    macro = None
    with open(lef) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))

# PLACED DEF
# Components, die area and placement blockages are read from the text, which is much faster
# than loading every cell's geometry.
units = 1000.0
die = None
cells = []
blockages = []
section = None
with open(def_file) as handle:
    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(value) / units for value in re.findall(r"-?\d+", line)]
            die = (numbers[0], numbers[1], numbers[2], numbers[3])
        elif words[0] in ("COMPONENTS", "BLOCKAGES"):
            section = words[0]
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
        elif section == "COMPONENTS" and words[0] == "-":
            match = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if match and words[2] in sizes:
                size_x, size_y = sizes[words[2]]
                if match.group(3) in ("E", "W", "FE", "FW"):
                    size_x, size_y = size_y, size_x
                x = float(match.group(1)) / units
                y = float(match.group(2)) / units
                cells.append((words[1], words[2], x, y, size_x, size_y))
        elif section == "BLOCKAGES" and words[0] == "RECT":
            numbers = [float(value) / units for value in re.findall(r"-?\d+", line)]
            blockages.append(numbers[:4])

# PICTURE LAYOUT
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("PICTURE")
layer_die = layout.layer(1, 0)
layer_blockage = layout.layer(2, 0)
layer_partition = layout.layer(3, 0)
layer_sram = layout.layer(4, 0)
layer_label = layout.layer(5, 0)
levels = 6
layer_density = [layout.layer(10 + level, 0) for level in range(levels)]


def box(x0, y0, x1, y1):
    return pya.DBox(x0, y0, x1, y1)


top.shapes(layer_die).insert(box(*die))
for rect in blockages:
    top.shapes(layer_blockage).insert(box(*rect))

# Standard cell area is summed in square bins, so that the picture shows density.
die_width = die[2] - die[0]
die_height = die[3] - die[1]
bin_size = max(die_width, die_height) / float(bins)
columns = int(die_width / bin_size) + 1
rows = int(die_height / bin_size) + 1
area = [[0.0] * columns for _ in range(rows)]
macro_count = 0
for name, master, x, y, size_x, size_y in cells:
    if master.startswith("siu_member"):
        top.shapes(layer_partition).insert(box(x, y, x + size_x, y + size_y))
        label = pya.DText(name, pya.DTrans(x + size_x / 2, y + size_y / 2))
        label.halign = pya.HAlign.HAlignCenter
        label.valign = pya.VAlign.VAlignCenter
        label.size = size_y / 6
        top.shapes(layer_label).insert(label)
        macro_count += 1
    elif master.startswith("fakeram"):
        top.shapes(layer_sram).insert(box(x, y, x + size_x, y + size_y))
        macro_count += 1
    else:
        column = min(columns - 1, max(0, int((x + size_x / 2 - die[0]) / bin_size)))
        row = min(rows - 1, max(0, int((y + size_y / 2 - die[1]) / bin_size)))
        area[row][column] += size_x * size_y
# Units of 1,000 cells or more are named at the centre of their cells.
units = {}
for name, master, x, y, size_x, size_y in cells:
    if "/" in name and not master.startswith(("siu_member", "fakeram")):
        unit = name.replace("\\", "").split("/")[0]
        total = units.setdefault(unit, [0, 0.0, 0.0])
        total[0] += 1
        total[1] += x + size_x / 2
        total[2] += y + size_y / 2
# A label that would overlap one already placed moves down by its height.
placed = []
text_size = die_height / 30
for unit, (count, sum_x, sum_y) in sorted(units.items()):
    if count < 1000:
        continue
    x = sum_x / count
    y = sum_y / count
    while any(abs(x - other_x) < text_size * 8 and abs(y - other_y) < text_size * 1.2 for other_x, other_y in placed):
        y -= text_size * 1.2
    placed.append((x, y))
    label = pya.DText(unit, pya.DTrans(x, y))
    label.halign = pya.HAlign.HAlignCenter
    label.valign = pya.VAlign.VAlignCenter
    label.size = text_size
    top.shapes(layer_label).insert(label)

for row in range(rows):
    for column in range(columns):
        density = area[row][column] / (bin_size * bin_size)
        if density <= 0.0:
            continue
        level = min(levels - 1, int(density * levels))
        x0 = die[0] + column * bin_size
        y0 = die[1] + row * bin_size
        top.shapes(layer_density[level]).insert(box(x0, y0, x0 + bin_size, y0 + bin_size))

# VIEW
# Density runs from pale yellow (under 1/6 of a bin) to dark red (5/6 and more).
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "1")
view.set_config("apply-text-trans", "true")
view.set_config("default-text-size", "0")
index = view.show_layout(layout, False)
view.select_cell(top.cell_index(), index)

density_colors = [0xfff3b0, 0xffd166, 0xf4a259, 0xe07a2f, 0xbc3908, 0x7a1c06]
styles = [(layer_die, 0xffffff, 0x000000, 0), (layer_blockage, 0xe8e8e8, 0x9a9a9a, 5)]
styles += [(layer_density[level], density_colors[level], density_colors[level], 0) for level in range(levels)]
styles += [(layer_partition, 0xb9d3ee, 0x1f4e79, 0), (layer_sram, 0x6c8ebf, 0x1f2f5f, 0), (layer_label, 0x000000, 0x1f2f5f, 0)]
for layer_index, fill, frame, pattern in styles:
    info = layout.get_info(layer_index)
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/%d" % (info.layer, info.datatype)
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)

view.max_hier()
view.zoom_fit()
view.save_image(out, int(width), int(height))
print("Layout picture: %d macros, %d cells, bin %.2f um, %s" % (macro_count, len(cells) - macro_count, bin_size, out))
