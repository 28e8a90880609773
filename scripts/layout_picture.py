# =============================================================================
# layout_picture.py: placement picture coloured by unit
# =============================================================================
# make picture (scripts/docs.mk), or klayout -zz -r scripts/layout_picture.py -rd boxes=BOXES -rd png=PNG [-rd width=PIXELS]
#   [-rd congestion=RPT]  (global-route congestion report: overflowing gcells in red)

import re

import klayout.db as db
import klayout.lay as lay

colours = {
    "die": 0x000000, "keepout": 0xd02020, "congestion": 0xff0000, "macro": 0x404040, "tap": 0xb0b0b0,
    "u_parser": 0x1f77b4, "u_crc": 0x17becf, "u_context": 0xff7f0e, "u_freeline": 0x2ca02c,
    "u_write": 0x9467bd, "u_completion": 0x8c564b, "u_credit": 0xe377c2,
    "u_registers": 0xbcbd22, "u_bist_context": 0x7f7f7f, "u_bist_freeline": 0x7f7f7f,
    "u_bist_completion": 0x7f7f7f, "top": 0xd8d8d8,
    "u_context.lane0": 0xd62728, "u_context.lane1": 0xe7969c, "u_context.lane2": 0x393b79,
    "u_context.lane3": 0x9c9ede, "spare": 0x00c000, "spare_used": 0xff00ff, "legend": 0x000000,
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {}


def layer_of(name):
    if name not in layers:
        layers[name] = layout.layer(len(layers) + 1, 0, name)
    return layers[name]


layer_of("top")
spares = []
used = []

with open(globals()["boxes"]) as handle:
    for line in handle:
        kind, unit, x0, y0, x1, y1 = line.split()
        box = db.DBox(float(x0), float(y0), float(x1), float(y1))
        if kind == "die":
            top.shapes(layer_of("die")).insert(db.DPath([db.DPoint(box.left, box.bottom),
                                                        db.DPoint(box.right, box.bottom),
                                                        db.DPoint(box.right, box.top),
                                                        db.DPoint(box.left, box.top),
                                                        db.DPoint(box.left, box.bottom)], 0.3))
        elif kind in ("keepout", "macro", "tap"):
            top.shapes(layer_of(kind)).insert(box)
        elif kind == "spare":
            # A spare island is one row tall: drawn 1 um larger so that it shows
            spares.append(box.enlarged(1.0, 1.0))
        elif kind == "spare_used":
            # A spare that an ECO took, drawn 1.5 um larger, over the free ones
            used.append(box.enlarged(1.5, 1.5))
        else:
            top.shapes(layer_of(unit if unit in colours else "top")).insert(box)

# Spare islands last, over the cells, and the spares taken over them
for box in spares:
    top.shapes(layer_of("spare")).insert(box)
for box in used:
    top.shapes(layer_of("spare_used")).insert(box)

# Overflowing gcells, drawn 2 um larger than they are so that they show
if "congestion" in globals():
    pattern = re.compile(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)")
    with open(globals()["congestion"]) as handle:
        for match in pattern.finditer(handle.read()):
            x0, y0, x1, y1 = (float(value) for value in match.groups())
            top.shapes(layer_of("congestion")).insert(db.DBox(x0 - 1, y0 - 1, x1 + 1, y1 + 1))

# Legend beside the die: one swatch per unit and layer drawn, on the layer
# that it names, with its label as polygons so that it scales with the die
drawn = {layer for layer in layers if top.shapes(layers[layer]).size() > 0}
entries = [("u_parser", "parser"), ("u_crc", "CRC"), ("u_context", "context")]
entries += [(f"u_context.lane{lane}", f"  lane {lane}") for lane in range(4)]
entries += [("u_freeline", "free-line"), ("u_write", "write"), ("u_completion", "completion"),
            ("u_credit", "credit"), ("u_registers", "registers"), ("u_bist_context", "BIST"),
            ("top", "other"), ("macro", "macro"), ("keepout", "keep-out"), ("tap", "tap"),
            ("spare", "spare, free" if used else "spare"), ("spare_used", "spare, taken"),
            ("congestion", "overflow")]
bist = {"u_bist_context", "u_bist_freeline", "u_bist_completion"}
entries = [(name, label) for name, label in entries
           if name in drawn or (name == "u_bist_context" and bist & drawn)]

extent = top.dbbox()
size = extent.height() / 64
pitch = size * 1.6
font = db.TextGenerator.default_generator()
# The default font's capitals are 0.7 um tall at a magnification of 1.
magnification = size * 0.9 / 0.7
x = extent.right + size * 2
y = extent.top - size
for name, label in entries:
    top.shapes(layer_of(name)).insert(db.DBox(x, y - size, x + size, y))
    text = font.text(label, layout.dbu, magnification, False, size * 0.04)
    text.move(db.DVector(x + size * 1.6, y - size * 0.95).to_itype(layout.dbu))
    top.shapes(layer_of("legend")).insert(text)
    y -= pitch

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.show_layout(layout, False)
for name, index in layers.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{list(layers).index(name) + 1}/0"
    properties.fill_color = colours.get(name, 0xd62728)
    properties.frame_color = colours.get(name, 0xd62728)
    properties.dither_pattern = 1 if name in ("macro", "keepout") else 0
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)

view.max_hier()
view.zoom_fit()
width = int(globals().get("width", "800"))
extent = top.dbbox()
view.save_image(globals()["png"], width, int(width * extent.height() / extent.width()) + 8)
