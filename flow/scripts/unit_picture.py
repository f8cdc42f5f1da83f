import pya

# Qualitative colours for the units, in unit name order. Grey is kept for
# cells that belong to no unit.
PALETTE = ["#1f77b4", "#ff7f0e", "#2ca02c", "#d62728", "#9467bd", "#8c564b", "#e377c2", "#bcbd22",
           "#17becf", "#393b79", "#e7ba52", "#637939", "#ad494a", "#7b4173", "#3182bd", "#31a354"]
NO_UNIT = "#a0a0a0"
OUTLINE = "#000000"


# READ THE DUMP
def read_boxes(path):
    dbu = None
    die = None
    blocks = []
    cells = []
    with open(path) as boxes:
        for number, line in enumerate(boxes, 1):
            fields = line.split()
            try:
                if fields[0] == "dbu" and len(fields) == 2:
                    dbu = int(fields[1])
                elif fields[0] == "die" and len(fields) == 5:
                    die = [int(value) for value in fields[1:]]
                elif fields[0] == "block" and len(fields) == 6:
                    blocks.append((fields[1], [int(value) for value in fields[2:]]))
                elif fields[0] == "cell" and len(fields) == 8 and fields[3] in ("name", "net", "flow"):
                    cells.append((fields[2], fields[3], [int(value) for value in fields[4:]]))
                else:
                    raise ValueError
            except (IndexError, ValueError):
                raise RuntimeError("unit_picture: cannot read line %d of %s: %r" % (number, path, line.rstrip()))
    if dbu is None or die is None or not cells:
        raise RuntimeError("unit_picture: %s has no dbu, die or cell lines" % path)
    return dbu, die, blocks, cells


dbu, die, blocks, cells = read_boxes(boxes_file)

count = {}
by_source = {}
for unit, source, box in cells:
    count[unit] = count.get(unit, 0) + 1
    by_source[unit, source] = by_source.get((unit, source), 0) + 1
units = sorted(unit for unit in count if unit != "none")
if len(units) > len(PALETTE):
    raise RuntimeError("unit_picture: %d units but only %d colours" % (len(units), len(PALETTE)))
colour = dict(zip(units, PALETTE))
colour["none"] = NO_UNIT
entries = units + (["none"] if "none" in count else [])

# LAYOUT
layout = pya.Layout()
layout.dbu = 1.0 / dbu
top = layout.create_cell("rob_top")
layer_of = {}
for index, unit in enumerate(entries):
    layer_of[unit] = layout.layer(index + 1, 0, unit)
outline_layer = layout.layer(100, 0, "outline")
text_layer = layout.layer(101, 0, "text")

top.shapes(outline_layer).insert(pya.Box(*die))
for name, box in blocks:
    top.shapes(outline_layer).insert(pya.Box(*box))
    centre = pya.Box(*box).center()
    label = pya.Text(name, pya.Trans(centre))
    label.halign = pya.HAlign.HAlignCenter
    label.valign = pya.VAlign.VAlignCenter
    top.shapes(text_layer).insert(label)
for unit, source, box in cells:
    top.shapes(layer_of[unit]).insert(pya.Box(*box))

# LEGEND
# One swatch and label per unit with its cell count, in rows below the die.
# Only registers carry their unit in their names, so a closing note says that
# the other cells were assigned by connection.
die_width = die[2] - die[0]
columns = 4
column_width = die_width // columns
row_height = 16 * dbu
swatch = 8 * dbu
legend_top = die[1] - 8 * dbu
for index, unit in enumerate(entries):
    left = die[0] + (index % columns) * column_width
    bottom = legend_top - (index // columns + 1) * row_height
    top.shapes(layer_of[unit]).insert(pya.Box(left, bottom, left + swatch, bottom + swatch))
    label = pya.Text("   %s  %d" % ("no unit" if unit == "none" else unit, count[unit]),
                     pya.Trans(pya.Point(left + swatch // 2, bottom + swatch // 2)))
    label.valign = pya.VAlign.VAlignCenter
    top.shapes(text_layer).insert(label)
note_left = die[0] + (len(entries) % columns) * column_width + swatch // 2
note_bottom = legend_top - (len(entries) // columns + 1) * row_height + swatch // 2
note = pya.Text("   registers by name, other logic by connection", pya.Trans(pya.Point(note_left, note_bottom)))
note.valign = pya.VAlign.VAlignCenter
top.shapes(text_layer).insert(note)

# VIEW
view = pya.LayoutView()
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-color", "#000000")

# Later layers are drawn on top, so the small units go last and the cells
# without a unit first.
for unit in sorted(entries, key=lambda unit: (unit != "none", -count[unit])):
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0" % (entries.index(unit) + 1)
    properties.fill_color = properties.frame_color = int(colour[unit][1:], 16)
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
for source in ("100/0", "101/0"):
    properties = pya.LayerPropertiesNode()
    properties.source = source
    properties.fill_color = properties.frame_color = int(OUTLINE[1:], 16)
    properties.dither_pattern = 1
    view.insert_layer(view.end_layers(), properties)

bounds = top.dbbox().enlarged(6, 6)
view.zoom_box(bounds)
image_width = int(width)
image_height = int(round(image_width * bounds.height() / bounds.width()))
view.save_image(png_file, image_width, image_height)
print("unit_picture: %s, %d x %d pixels" % (png_file, image_width, image_height))
print("  %-16s %-7s %6s %6s %6s %6s" % ("unit", "colour", "name", "net", "flow", "total"))
for unit in entries:
    print("  %-16s %-7s %6d %6d %6d %6d" % (unit, colour[unit], by_source.get((unit, "name"), 0),
                                            by_source.get((unit, "net"), 0), by_source.get((unit, "flow"), 0), count[unit]))
