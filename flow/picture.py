# Placement picture
#
# klayout -zz -r flow/picture.py -rd boxes=BOXES.txt -rd png=OUT.png -rd title=TEXT
# BOXES.txt holds one outline a line: class x0 y0 x1 y1 (um).

import pya

STYLE = {
    "die": (0x808080, False, 1),
    "macro": (0x4060c0, True, 2),
    "cell": (0x60a060, True, 3),
    "scan": (0xd08030, True, 4),
    "gate": (0xd03030, True, 5),
    "tap": (0x909090, True, 6),
    "pin": (0xffff40, True, 7),
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("placement")
layers = {name: layout.layer(number, 0) for name, (_, _, number) in STYLE.items()}
with open(boxes) as listing:
    for line in listing:
        kind, x0, y0, x1, y1 = line.split()
        box = pya.DBox(float(x0), float(y0), float(x1), float(y1))
        top.shapes(layers[kind]).insert(box)

view = pya.LayoutView()
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().cell("placement").cell_index(), index)
for name, (color, filled, number) in STYLE.items():
    props = pya.LayerPropertiesNode()
    props.source = f"{number}/0@{index + 1}"
    props.fill_color = color
    props.frame_color = color
    props.dither_pattern = 0 if filled else 1
    props.name = name
    view.insert_layer(view.end_layers(), props)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(png, 1600, 1000)
print(f"picture: wrote {png}")
