import re

import pya

# klayout -zz -rd gds=BASE.gds -rd def=ECO.def -rd nets=FILE -rd cells=FILE -rd out=PNG -r scripts/eco_picture.py
# KLayout turns a failed sys.exit into exit code 0, so every failure raises.
settings = {name: globals().get(name) for name in ("gds", "def", "nets", "cells", "out")}
missing = [name for name, value in settings.items() if not value]
if missing:
    raise RuntimeError(f"eco_picture: missing settings: {' '.join(missing)}")


def read_names(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip() and not line.startswith("#")]


# CHANGED NETS AND SPARES FROM THE ECO'S DEF
nets = set(read_names(settings["nets"]))
cells = set(read_names(settings["cells"]))
segments = []
vias = []
boxes = []
with open(settings["def"]) as handle:
    section = None
    current = None
    for line in handle:
        text = line.strip()
        if re.match(r"(COMPONENTS|NETS) \d+ ;", text):
            section = text.split()[0]
            continue
        if text.startswith("END "):
            section = None
            continue
        if section == "COMPONENTS" and text.startswith("- "):
            match = re.match(r"- (\S+) (\S+) .*\( (-?\d+) (-?\d+) \)", text)
            if match and match.group(1) in cells:
                boxes.append((match.group(1), int(match.group(3)), int(match.group(4))))
        elif section == "NETS":
            if text.startswith("- "):
                current = text.split()[1]
            if current in nets:
                for layer, body, via in re.findall(r"\b(M\d)\s+((?:\( [^)]*\)\s*)+)(\S*)", text):
                    points = []
                    for x, y in re.findall(r"\( (-?\d+|\*) (-?\d+|\*)", body):
                        last = points[-1] if points else (0, 0)
                        points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
                    if len(points) > 1:
                        segments.append(points)
                    elif points:
                        vias.append(points[0])
            if text.endswith(";"):
                current = None
found = len(boxes)
if found != len(cells):
    raise RuntimeError(f"eco_picture: {len(cells) - found} of the spares are not in the DEF")
if not segments:
    raise RuntimeError("eco_picture: no routing of the nets in the DEF")

# RELEASED LAYOUT WITH THE CHANGES ON TOP
view = pya.LayoutView()
index = view.load_layout(settings["gds"], True)
layout = view.cellview(index).layout()
top = layout.top_cell()
scale = 1000.0 * layout.dbu
wire_layer = layout.layer(1001, 0)
cell_layer = layout.layer(1002, 0)
for points in segments:
    path = pya.Path([pya.Point(round(x / scale), round(y / scale)) for x, y in points], round(0.06 / layout.dbu))
    top.shapes(wire_layer).insert(path)
for x, y in vias:
    top.shapes(wire_layer).insert(pya.Box(round(x / scale) - 40, round(y / scale) - 40,
                                          round(x / scale) + 40, round(y / scale) + 40))
bounds = pya.Box()
for name, x, y in boxes:
    box = pya.Box(round(x / scale), round(y / scale), round(x / scale) + round(0.54 / layout.dbu),
                  round(y / scale) + round(0.27 / layout.dbu))
    top.shapes(cell_layer).insert(box)
    bounds += box
bounds += pya.Region(top.begin_shapes_rec(wire_layer)).bbox()

view.add_missing_layers()
shown = {(19, 0): 0x505050, (20, 0): 0x303060, (30, 0): 0x306030, (40, 0): 0x603030, (50, 0): 0x505020,
         (60, 0): 0x203f3f, (70, 0): 0x3f203f, (1001, 0): 0xff2020, (1002, 0): 0xffff00}
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current().dup()
    key = (properties.source_layer, properties.source_datatype)
    properties.visible = key in shown
    if key in shown:
        properties.fill_color = shown[key]
        properties.frame_color = shown[key]
        properties.dither_pattern = 0 if key[0] >= 1001 else 2
        properties.width = 2 if key[0] >= 1001 else 0
    view.set_layer_properties(iterator, properties)
    iterator.next()

view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.max_hier()
margin = round(4.0 / layout.dbu)
view.zoom_box(bounds.enlarged(margin, margin).to_dtype(layout.dbu))
view.save_image(settings["out"], 1200, 900)
print(f"eco_picture: {len(segments)} wire pieces of {len(nets)} nets and {found} spares over {settings['gds']}, "
      f"area {bounds.enlarged(margin, margin).to_dtype(layout.dbu)}")
