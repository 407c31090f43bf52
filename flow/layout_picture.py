# Picture of a routed level from its GDS
#
# klayout -zz -r flow/layout_picture.py -rd gds=6_final.gds -rd png=OUT.png [-rd boxes=MACROS.txt]
# MACROS.txt holds one outline a line: class x0 y0 x1 y1 (um); the register files' GDS cells are empty, so
# their outlines come from the database.
#
# It shows the top cell's own shapes, the routing and the supply grid, on the kit's GDS layers M1 19, M2 20,
# M3 30, M4 40, M5 50, M6 60 and M7 70, with the macros' and the die's outlines; cell contents are left out.

import pya

METALS = [
    ("M1", 19, 0x9090a0),
    ("M2", 20, 0x4080ff),
    ("M3", 30, 0x40c040),
    ("M4", 40, 0xe0a020),
    ("M5", 50, 0xd04040),
    ("M6", 60, 0xa040d0),
    ("M7", 70, 0x20b0b0),
]
MACRO_LAYER = 1000
DIE_LAYER = 1001

source = pya.Layout()
source.read(gds)
if source.top_cell() is None:
    raise RuntimeError(f"layout_picture: {gds} has no single top cell")
layout = pya.Layout()
layout.dbu = source.dbu
top = layout.create_cell(source.top_cell().name)
for name, number, color in METALS:
    index = source.find_layer(number, 0)
    if index is not None:
        top.shapes(layout.layer(number, 0)).insert(source.top_cell().shapes(index))
top.shapes(layout.layer(DIE_LAYER, 0)).insert(source.top_cell().dbbox())
if "boxes" in globals():
    macro_layer = layout.layer(MACRO_LAYER, 0)
    with open(boxes) as listing:
        count = 0
        for line in listing:
            kind, x0, y0, x1, y1 = line.split()
            top.shapes(macro_layer).insert(pya.DBox(float(x0), float(y0), float(x1), float(y1)))
            count += 1
    if count == 0:
        raise RuntimeError(f"layout_picture: {boxes} lists no outline")

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)

view.clear_layers()
for name, number, color in METALS:
    props = pya.LayerPropertiesNode()
    props.source = f"{number}/0@1"
    props.fill_color = color
    props.frame_color = color
    props.dither_pattern = 1
    props.transparent = True
    view.insert_layer(view.end_layers(), props)
for number, color, dither in ((MACRO_LAYER, 0x203060, 0), (DIE_LAYER, 0x000000, 1)):
    props = pya.LayerPropertiesNode()
    props.source = f"{number}/0@1"
    props.fill_color = color
    props.frame_color = color
    props.dither_pattern = dither
    props.width = 2
    view.insert_layer(view.end_layers(), props)

view.max_hier()
view.zoom_fit()
view.save_image(png, 1600, 1000)
print(f"layout_picture: wrote {png}")
