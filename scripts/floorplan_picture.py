# Floorplan picture with named macros and port groups

import sys

import klayout.db as db
import klayout.lay as lay

from floorplan_names import PORT_GROUPS, macro_name, port_group

source, target = sys.argv[1], sys.argv[2]
dbu = 0.001
layout = db.Layout()
layout.dbu = dbu
top = layout.create_cell("gsu")
layers = {name: layout.layer(number, 0) for number, name in enumerate(
    ["outline", "macro", "macro_pins", "port", "label", "port_label"], start=1)}
font = db.TextGenerator.default_generator()


def box(x1, y1, x2, y2):
    return db.Box(int(x1 / dbu), int(y1 / dbu), int(x2 / dbu), int(y2 / dbu))


def label(text, x, y, height, layer, rotate=False):
    shapes = font.text(text, dbu, height / font.dheight())
    if rotate:
        shapes.transform(db.Trans(db.Trans.R90))
    bounds = shapes.bbox()
    shapes.move(int(x / dbu) - bounds.center().x, int(y / dbu) - bounds.center().y)
    top.shapes(layers[layer]).insert(shapes)


ports = {name: [] for name, _ in PORT_GROUPS}
outline = None
print(f"floorplan_picture: reading {source}")
for line in open(source):
    fields = line.split()
    if fields[0] == "outline":
        values = [float(value) for value in fields[1:]]
        outline = db.Polygon([db.Point(int(x / dbu), int(y / dbu)) for x, y in zip(values[::2], values[1::2])])
    elif fields[0] == "macro":
        name, x1, y1, x2, y2, side = fields[1], *map(float, fields[3:7]), fields[7]
        top.shapes(layers["macro"]).insert(box(x1, y1, x2, y2))
        edge = x2 - 0.8 if side == "east" else x1
        top.shapes(layers["macro_pins"]).insert(box(edge, y1, edge + 0.8, y2))
        label(macro_name(name.replace("\\", "")), (x1 + x2) / 2, (y1 + y2) / 2, 2.4, "label",
              rotate=(y2 - y1) > (x2 - x1))
    elif fields[0] == "port":
        name, x, y = fields[1], float(fields[3]), float(fields[4])
        ports[port_group(name)].append((x, y))
if outline is None:
    sys.exit("floorplan_picture: no outline in the input")

# Draw the outline as a ring
ring = db.Region(outline.sized(400)) - db.Region(outline)
top.shapes(layers["outline"]).insert(ring)

# Mark each port group on its edge, with its name outside the outline
die = outline.bbox()
for group, points in ports.items():
    if not points:
        continue
    for x, y in points:
        top.shapes(layers["port"]).insert(box(x - 0.7, y - 0.7, x + 0.7, y + 0.7))
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    middle_x = (min(xs) + max(xs)) / 2
    middle_y = (min(ys) + max(ys)) / 2
    text = f"{group} ({len(points)})"
    upright = max(xs) - min(xs) < max(ys) - min(ys)
    for offset in (-6, 6):
        x, y = (middle_x + offset, middle_y) if upright else (middle_x, middle_y + offset)
        if not outline.inside(db.Point(int(x / dbu), int(y / dbu))):
            break
    label(text, x, y, 3.0, "port_label", rotate=upright)
    print(f"floorplan_picture: {group}: {len(points)} pins")

# Name the notch
points = list(outline.each_point_hull())
notch_x = sorted({point.x for point in points})[1] * dbu
notch_y = sorted({point.y for point in points})[1] * dbu
label("notch", (notch_x + die.right * dbu) / 2, (notch_y + die.top * dbu) / 2 + 4, 5.0, "label")
label("channel controller", (notch_x + die.right * dbu) / 2, (notch_y + die.top * dbu) / 2 - 4, 3.0, "label")

# Render
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
colours = {"outline": 0x303030, "macro": 0x6a8fc7, "macro_pins": 0xd04040, "port": 0xd08020,
           "label": 0x000000, "port_label": 0x804000}
for name, index in layers.items():
    properties = lay.LayerPropertiesNode()
    properties.source_layer_index = index
    properties.source_cellview = 0
    properties.fill_color = colours[name]
    properties.frame_color = colours[name]
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(db.DBox(die.left * dbu - 14, die.bottom * dbu - 14, die.right * dbu + 14, die.top * dbu + 14))
view.save_image(target, 900, 900)
print(f"floorplan_picture: wrote {target}")
