# Named macros, pin sides and port groups over the routed layout

import sys

import klayout.db as db
import klayout.lay as lay

from floorplan_names import PORT_GROUPS, macro_name, port_group

source, background, target = sys.argv[1], sys.argv[2], sys.argv[3]
dbu = 0.001
layout = db.Layout()
layout.dbu = dbu
top = layout.create_cell("gsu")
colours = {"notch": 0xa0a0a0, "macro": 0x2b4c7e, "pin_side": 0xff5030, "outline": 0xffffff, "port": 0xffb020,
           "halo": 0x000000, "label": 0xffffff, "port_label": 0xffc040}
layers = {name: layout.layer(number, 0) for number, name in enumerate(colours, start=1)}
font = db.TextGenerator.default_generator()


def point(x, y):
    return db.Point(int(round(x / dbu)), int(round(y / dbu)))


def box(x1, y1, x2, y2):
    return db.Box(point(x1, y1), point(x2, y2))


def label(text, x, y, height, layer, rotate=False, align="centre", halo=True):
    shapes = font.text(text, dbu, height / font.dheight()).sized(int(0.02 * height / dbu))
    if rotate:
        shapes.transform(db.Trans(db.Trans.R90))
    bounds = shapes.bbox()
    anchor = {"centre": bounds.center().x, "left": bounds.left, "right": bounds.right}[align]
    shapes.move(int(x / dbu) - anchor, int(y / dbu) - bounds.center().y)
    top.shapes(layers[layer]).insert(shapes)
    if halo:
        top.shapes(layers["halo"]).insert(shapes.sized(int(0.9 / dbu)))


# Read the listing
outline = None
image_area = None
macros = []
ports = {name: [] for name, _ in PORT_GROUPS}
print(f"layout_picture: reading {source}")
for line in open(source):
    fields = line.split()
    if fields[0] == "outline":
        values = [float(value) for value in fields[1:]]
        outline = db.Polygon([point(x, y) for x, y in zip(values[::2], values[1::2])])
    elif fields[0] == "macro":
        macros.append((fields[1].replace("\\", ""), *map(float, fields[3:7]), fields[7]))
    elif fields[0] == "port":
        ports[port_group(fields[1])].append((float(fields[3]), float(fields[4])))
    elif fields[0] == "image":
        image_area = [float(value) for value in fields[1:5]]
if outline is None or image_area is None or not macros:
    sys.exit("layout_picture: no outline, macro or image area in the input")
die = outline.bbox()

# Draw the L as a ring
ring = db.Region(outline.sized(int(1.2 / dbu))) - db.Region(outline)
top.shapes(layers["outline"]).insert(ring)

# Draw each macro with its pin side and short name, across the macro where the name fits
for name, x1, y1, x2, y2, side in macros:
    top.shapes(layers["macro"]).insert(box(x1, y1, x2, y2))
    edge = x2 if side == "east" else x1
    outward = 1 if side == "east" else -1
    top.shapes(layers["pin_side"]).insert(box(edge - 1.0 * outward, y1, edge + 1.6 * outward, y2))
    text = macro_name(name, short=True)
    width = font.text(text, dbu, 7.0 / font.dheight()).bbox().width() * dbu
    middle = (x1 + x2) / 2 - 0.5 * outward
    label(text, middle, (y1 + y2) / 2, 7.0, "label", rotate=width > x2 - x1 - 3.0, halo=False)
    print(f"layout_picture: {text} pins {side}")

# Mark each port group on its edge and name it beside the edge
for group, points in ports.items():
    if not points:
        continue
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    upright = max(xs) - min(xs) < max(ys) - min(ys)
    middle_x = (min(xs) + max(xs)) / 2
    middle_y = (min(ys) + max(ys)) / 2
    step = (1, 0) if upright else (0, 1)
    if outline.inside(point(middle_x + 3 * step[0], middle_y + 3 * step[1])):
        step = (-step[0], -step[1])
    if upright:
        bar = box(middle_x + 0.6 * step[0], min(ys), middle_x + 3.0 * step[0], max(ys))
    else:
        bar = box(min(xs), middle_y + 0.6 * step[1], max(xs), middle_y + 3.0 * step[1])
    top.shapes(layers["port"]).insert(bar)

    # Name it in the margin along the edge, or across the notch beside the edge
    length = font.text(group, dbu, 7.5 / font.dheight()).bbox().width() * dbu
    outside_box = not die.contains(point(middle_x + 10 * step[0], middle_y + 10 * step[1]))
    if upright and not outside_box:
        label(group, middle_x + 5 * step[0], middle_y, 7.5, "port_label", align="left" if step[0] > 0 else "right")
    elif upright:
        y = min(max(middle_y, die.bottom * dbu + length / 2), die.top * dbu - length / 2)
        label(group, middle_x + 9 * step[0], y, 7.5, "port_label", rotate=True)
    else:
        x = min(max(middle_x, die.left * dbu + length / 2), die.right * dbu - length / 2)
        label(group, x, middle_y + 9 * step[1], 7.5, "port_label")
    print(f"layout_picture: {group}: {len(points)} pins")

# Name the notch
points = list(outline.each_point_hull())
notch_x = sorted({corner.x for corner in points})[1] * dbu
notch_y = sorted({corner.y for corner in points})[1] * dbu
middle_x = (notch_x + die.right * dbu) / 2
middle_y = (notch_y + die.top * dbu) / 2
top.shapes(layers["notch"]).insert(db.Box(point(notch_x, notch_y), die.p2))
label("notch", middle_x + 8, middle_y + 14, 11.0, "label")

# Render over the layout, dimmed so that the drawing stands out
view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
x1, y1, x2, y2 = image_area
image = lay.Image(background)
if image.width() == 0:
    sys.exit(f"layout_picture: cannot read {background}")
image.matrix = db.Matrix3d(db.DCplxTrans((x2 - x1) / image.width(), 0, False,
                                         db.DVector((x1 + x2) / 2, (y1 + y2) / 2)))
mapping = image.data_mapping
mapping.brightness = -0.45
image.data_mapping = mapping
view.insert_image(image)
view.clear_layers()
for name, index in layers.items():
    properties = lay.LayerPropertiesNode()
    properties.source_layer_index = index
    properties.source_cellview = 0
    properties.fill_color = colours[name]
    properties.frame_color = 0xffffff if name == "macro" else colours[name]
    properties.width = 2 if name in ("macro", "notch") else 0
    properties.dither_pattern = 1 if name == "notch" else 0
    properties.line_style = 2 if name == "notch" else 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
drawn = top.dbbox().enlarged(2.0, 2.0)
extent = max(drawn.width(), drawn.height()) / 2
view.zoom_box(db.DBox(drawn.center().x - extent, drawn.center().y - extent,
                      drawn.center().x + extent, drawn.center().y + extent))
view.save_image(target, 900, 900)
print(f"layout_picture: wrote {target}")
