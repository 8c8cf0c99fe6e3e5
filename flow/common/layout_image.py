# usage: $PYTHON_EXE flow/common/layout_image.py DESIGN.def OUT.png LEF...
# Registers are drawn in the colour of their top-level module and labelled at
# the module's centre. Flat synthesis leaves gates without a module, so they
# are grey, with the SRAMs, the pins and the M6 blockages; fill and decap cells are
# the palest grey. At the top each hardened slice is drawn as itself.
import re
import sys

import klayout.db as db
import klayout.lay as lay

if len(sys.argv) < 4:
    sys.exit("usage: layout_image.py DESIGN.def OUT.png LEF...")
def_path, png = sys.argv[1:3]

COLOURS = [0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0x8c564b, 0xe377c2,
           0x17becf, 0xbcbd22, 0x393b79, 0xad494a, 0x637939, 0x7b4173, 0x3182bd]

sizes = {}
for lef in sys.argv[3:]:
    macro = None
    with open(lef) as text:
        for line in text:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))

with open(def_path) as text:
    design = text.read()
design_name = re.search(r"^DESIGN (\S+) ;", design, re.M).group(1)
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", design).group(1))
die = [int(value) for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", design).groups()]

picture = db.Layout()
picture.dbu = 1.0 / units
canvas = picture.create_cell("slice")
layers = {}
members = {}


def layer(name):
    if name not in layers:
        layers[name] = picture.layer(db.LayerInfo(len(layers) + 1, 0, name))
    return layers[name]


components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", design, re.S | re.M).group(1)
placed = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.S)
for entry in components.split(";"):
    match = placed.search(entry)
    if not match:
        continue
    name, master, x, y, orient = match.groups()
    width, height = sizes.get(master, (0.0, 0.0))
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = int(x), int(y)
    box = db.Box(x, y, x + round(width * units), y + round(height * units))
    if master.startswith("fakeram"):
        module = "SRAM"
    elif master.startswith("TAPCELL"):
        module = "taps"
    elif master.startswith(("FILLER", "DECAP")):
        module = "fill"
    elif master == "acp_slice":
        # the top's hardened slices, each drawn and labelled as itself
        module = name
    elif name.startswith("_") or master.startswith("BUF"):
        # buffers, clock-tree ones too, whose names carry the net's module
        module = "gates"
    else:
        parts = name.replace("\\", "").split(".")
        if len(parts) > 1:
            module = parts[0]
        elif master.startswith(("SDF", "DFF", "ICG", "DHL", "DLL")):
            module = f"{design_name} registers"
        else:
            # repair's inverters and the like, named without a module
            module = "gates"
    canvas.shapes(layer(module)).insert(box)
    members.setdefault(module, []).append(box)

for match in re.finditer(r"-\s+LAYER\s+M6\s+RECT\s+\(\s*(\S+)\s+(\S+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", design):
    canvas.shapes(layer("reserved M6")).insert(db.Box(*[int(value) for value in match.groups()]))

pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", design, re.S | re.M).group(1)
for entry in pins.split(";"):
    shape = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\).*?\+\s+\S+\s+\(\s*(\S+)\s+(\S+)\s*\)", entry, re.S)
    if not shape:
        continue
    name, x1, y1, x2, y2, x, y = shape.groups()
    x, y = int(x), int(y)
    box = db.Box(x + int(x1), y + int(y1), x + int(x2), y + int(y2))
    canvas.shapes(layer("supply pins" if name == "M7" else "signal pins")).insert(box)

labels = layer("labels")
for module, boxes in members.items():
    if module in ("taps", "gates", "fill"):
        continue
    x = sum(box.center().x for box in boxes) // len(boxes)
    y = sum(box.center().y for box in boxes) // len(boxes)
    canvas.shapes(labels).insert(db.Text(f"{module} ({len(boxes)})", x, y))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("text-color", "#000000")
view.set_config("default-text-size", "2.5")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(picture)
view.select_cell(view.cellview(index).layout().cell_by_name("slice"), index)
fixed = {"SRAM": 0x404040, "taps": 0xd0d0d0, "gates": 0xc8c8c8, "fill": 0xf0f0f0, "reserved M6": 0xe6c200,
         "signal pins": 0x000000, "supply pins": 0x808080, "labels": 0x000000}
for number, name in enumerate(layers):
    info = picture.get_info(layers[name])
    node = lay.LayerPropertiesNode()
    node.source = f"{info.layer}/{info.datatype}@1"
    node.name = name
    colour = fixed.get(name, COLOURS[number % len(COLOURS)])
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = {"SRAM": 0, "reserved M6": 8, "signal pins": 0, "supply pins": 1}.get(name, 2)
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_box(db.DBox(die[0] / units - 2, die[1] / units - 2, die[2] / units + 2, die[3] / units + 2))
view.save_image(png, 1500, 1000)
print(f"wrote {png}")
