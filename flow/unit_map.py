import sys

try:
    import pya as db
    import pya as lay
except ImportError:
    import klayout.db as db
    import klayout.lay as lay

# Under klayout -b the -rd values arrive as globals, under python as name=value arguments.
settings = dict(argument.split("=", 1) for argument in sys.argv[1:] if "=" in argument)
for name in ("input", "output", "width"):
    if name in globals():
        settings[name] = globals()[name]
source = settings["input"]
target = settings["output"]
width = int(settings.get("width", 1600))

# DRAWING FILE
# style KEY COLOUR KIND SIZE LEGEND  (kind fill, outline, mark, line, circle or text; "-" for no legend)
# area X0 Y0 X1 Y1, box KEY X0 Y0 X1 Y1, mark KEY X Y, circle KEY X Y R,
# line KEY X0 Y0 X1 Y1, text KEY X Y WORDS, title WORDS, note WORDS
styles = {}
order = []
shapes = []
notes = []
title = ""
with open(source) as drawing:
    for number, line in enumerate(drawing, 1):
        fields = line.split()
        if not fields:
            continue
        kind = fields[0]
        if kind == "style":
            key, colour, shape, size = fields[1:5]
            styles[key] = dict(colour=int(colour.lstrip("#"), 16), kind=shape, size=float(size),
                               legend=" ".join(fields[5:]))
            order.append(key)
        elif kind == "area":
            area = db.DBox(*map(float, fields[1:5]))
        elif kind == "title":
            title = " ".join(fields[1:])
        elif kind == "note":
            notes.append(" ".join(fields[1:]))
        elif kind in ("box", "mark", "circle", "line"):
            shapes.append((kind, fields[1], [float(value) for value in fields[2:]]))
        elif kind == "text":
            shapes.append((kind, fields[1], [float(fields[2]), float(fields[3]), " ".join(fields[4:])]))
        else:
            sys.exit(f"{source}:{number}: unknown line '{line.strip()}'")

# SCALE
# Text and marks are sized in pixels, so both picture widths stay legible.
text_px = max(9.0, width / 110)
legend_px = 24 * text_px
margin_px = 2 * text_px
scale = area.width() / (width - legend_px - 2 * margin_px)
text_height = text_px * scale
rows = 1 + len(notes)
world = db.DBox(area.left - margin_px * scale, area.bottom - (margin_px + rows * 1.8 * text_px) * scale,
                area.right + (legend_px + margin_px) * scale, area.top + (margin_px + 2 * text_px) * scale)
height = int(round(world.height() / scale))

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("map")
generator = db.TextGenerator.default_generator()
priority = dict(fill=0, outline=1, circle=1, line=2, mark=3, text=4)
order.append("legend_text")
styles["legend_text"] = dict(colour=0, kind="text", size=0, legend="-")
layers = {key: layout.layer(number, 0) for number, key in enumerate(order, 1)}
text_layer = layers["legend_text"]
halo_layer = layout.layer(len(order) + 1, 0)


def label(layer, x, y, words, anchor="centre"):
    region = generator.text(words.upper(), layout.dbu, text_height)
    box = region.bbox()
    dx = -box.left if anchor == "left" else -box.center().x
    region.move(int(round(x / layout.dbu + dx)), int(round(y / layout.dbu - box.center().y)))
    box = region.bbox().to_dtype(layout.dbu)
    inside = world.enlarged(-text_height, -text_height)
    shift = db.DVector(max(0.0, inside.left - box.left) - max(0.0, box.right - inside.right),
                       max(0.0, inside.bottom - box.bottom) - max(0.0, box.top - inside.top))
    region.move(shift.to_itype(layout.dbu))
    top.shapes(layer).insert(region)
    top.shapes(halo_layer).insert(region.sized(int(round(0.35 * text_height / layout.dbu))))


def mark(layer, x, y, size_px):
    half = size_px * scale / 2
    top.shapes(layer).insert(db.DBox(x - half, y - half, x + half, y + half))


# Outlines are drawn as rings, since stipples are not reliable without the GUI,
# and are clipped to the die.
def outline(layer, polygon, size_px, clip=True):
    shape = db.Region(polygon.to_itype(layout.dbu))
    ring = shape - shape.sized(-int(round(max(1.0, size_px) * scale / layout.dbu)))
    if clip:
        ring &= db.Region(area.enlarged(1.0, 1.0).to_itype(layout.dbu))
    top.shapes(layer).insert(ring)


for kind, key, values in shapes:
    if key not in styles:
        sys.exit(f"{source}: no style for '{key}'")
    layer = layers[key]
    if kind == "box" and styles[key]["kind"] == "outline":
        outline(layer, db.DPolygon(db.DBox(*values)), styles[key]["size"])
    elif kind == "box":
        top.shapes(layer).insert(db.DBox(*values))
    elif kind == "mark":
        mark(layer, values[0], values[1], styles[key]["size"])
    elif kind == "circle":
        x, y, radius = values
        outline(layer, db.DPolygon.ellipse(db.DBox(x - radius, y - radius, x + radius, y + radius), 72),
                styles[key]["size"])
    elif kind == "line":
        path = db.DPath([db.DPoint(values[0], values[1]), db.DPoint(values[2], values[3])],
                        max(1.0, styles[key]["size"]) * scale)
        top.shapes(layer).insert(path)
    else:
        label(layer, *values)

# TITLE AND LEGEND
label(text_layer, area.left, area.top + (margin_px / 2 + text_px) * scale, title, "left")
for index, words in enumerate(notes):
    label(text_layer, area.left, area.bottom - (margin_px / 2 + (index + 0.8) * 1.8 * text_px) * scale, words, "left")
x = area.right + margin_px * scale
y = area.top - text_height
for key in order:
    style = styles[key]
    if style["legend"] in ("", "-"):
        continue
    swatch = 1.2 * text_height
    if style["kind"] == "mark":
        mark(layers[key], x + swatch / 2, y, style["size"])
    elif style["kind"] == "line":
        top.shapes(layers[key]).insert(db.DPath([db.DPoint(x, y), db.DPoint(x + swatch, y)],
                                                max(1.0, style["size"]) * scale))
    elif style["kind"] in ("outline", "circle"):
        outline(layers[key], db.DPolygon(db.DBox(x, y - swatch / 2, x + swatch, y + swatch / 2)), style["size"], False)
    else:
        top.shapes(layers[key]).insert(db.DBox(x, y - swatch / 2, x + swatch, y + swatch / 2))
    label(text_layer, x + swatch + text_height, y, style["legend"], "left")
    y -= 2 * text_height

# RENDERING
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.max_hier()


def show(layer, colour, line_width=1):
    node = lay.LayerPropertiesNode()
    node.source = f"{layout.get_info(layer).layer}/0@1"
    node.fill_color = node.frame_color = colour
    node.dither_pattern = 0
    node.width = line_width
    view.insert_layer(view.end_layers(), node)


# Text goes last on a white halo, so labels stay readable over the cells.
halo_shown = False
for key in sorted(order, key=lambda key: priority[styles[key]["kind"]]):
    style = styles[key]
    if style["kind"] == "text" and not halo_shown:
        show(halo_layer, 0xffffff)
        halo_shown = True
    show(layers[key], style["colour"], 0 if style["kind"] == "text" else 1)
view.save_image_with_options(target, width, height, 0, 2, 0, world, False)
print(f"{target}: {width} x {height} px, {len(shapes)} shapes")
