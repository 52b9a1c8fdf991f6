# Picture of the ECO's cells: klayout -zz -r eco/window_image.py -rd cells=TSV -rd png=PNG
# The ECO's cells are red, the cells kept from the start grey, macros and pads dark.
import pya

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("window_eco")
layers = {kind: layout.layer(index, 0) for index, kind in enumerate(("die", "kept", "eco", "macro", "pad"), 1)}
with open(cells) as stream:
    for line in stream:
        fields = line.split()
        if fields[0] == "die":
            width, height = float(fields[1]), float(fields[2])
            top.shapes(layers["die"]).insert(pya.DBox(0, 0, width, height))
            continue
        x0, y0, x1, y1 = (float(value) for value in fields[1:])
        top.shapes(layers[fields[0]]).insert(pya.DBox(x0, y0, x1, y1))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
index = view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell = view.active_cellview().layout().top_cell()
colors = {"die": 0x000000, "kept": 0xb0b0b0, "eco": 0xd01010, "macro": 0x404080, "pad": 0x404040}
for kind, layer in layers.items():
    props = pya.LayerPropertiesNode()
    props.source = "%d/0" % (list(layers).index(kind) + 1)
    props.fill_color = colors[kind]
    props.frame_color = colors[kind]
    props.dither_pattern = 1 if kind == "die" else 0
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
view.save_image(png, 2000, 800)
