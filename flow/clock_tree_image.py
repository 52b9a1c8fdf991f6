# Picture of the core_clk distribution from the table that flow/clock_report.tcl writes:
# klayout -zz -r flow/clock_tree_image.py -rd table=TSV -rd png=PNG
#
# Each connection from a clock net's driver to one of its loads is drawn as a straight line (not
# the routed wire), coloured by the load's late arrival. Macros are grey boxes. The legend gives
# the arrival bands in ns.
import pya

# Arrival bands: upper bound in ns (None for the last), fill colour
BANDS = [
    (1.5, "#1f3fbf"),
    (2.0, "#1f9fbf"),
    (2.5, "#2fa84f"),
    (3.0, "#d8b21f"),
    (3.5, "#e0701f"),
    (None, "#c81f1f"),
]
LINE_UM = 3.0
LEAF_UM = 1.5

die = None
macros = []
connections = []
with open(table) as stream:
    for number, line in enumerate(stream, 1):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "die" and len(fields) == 5:
            die = [float(value) for value in fields[1:]]
        elif fields[0] == "macro" and len(fields) == 5:
            macros.append([float(value) for value in fields[1:]])
        elif fields[0] == "connection" and len(fields) == 6:
            connections.append([float(value) for value in fields[1:]])
        else:
            raise RuntimeError(f"{table}:{number}: unreadable row: {line.strip()}")
if die is None or not connections:
    raise RuntimeError(f"{table}: no die or no connections")

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("core_clk")
outline_layer = layout.layer(100, 0)
macro_layer = layout.layer(101, 0)
legend_layer = layout.layer(102, 0)
band_layers = [layout.layer(index + 1, 0) for index in range(len(BANDS))]


def to_dbu(value):
    return int(round(value / layout.dbu))


def band_of(arrival):
    for index, (bound, _) in enumerate(BANDS):
        if bound is None or arrival < bound:
            return index
    return len(BANDS) - 1


x0, y0, x1, y1 = die
top.shapes(outline_layer).insert(pya.Box(to_dbu(x0), to_dbu(y0), to_dbu(x1), to_dbu(y1)))
for box in macros:
    top.shapes(macro_layer).insert(pya.Box(*[to_dbu(value) for value in box]))

# Later bands are drawn over earlier ones by the layer order below
counts = [0] * len(BANDS)
for xa, ya, xb, yb, arrival in connections:
    index = band_of(arrival)
    counts[index] += 1
    width = LEAF_UM if abs(xa - xb) + abs(ya - yb) < 60 else LINE_UM
    path = pya.Path([pya.Point(to_dbu(xa), to_dbu(ya)), pya.Point(to_dbu(xb), to_dbu(yb))], to_dbu(width))
    top.shapes(band_layers[index]).insert(path)

# Legend below the die
height = y1 - y0
step = (x1 - x0) / len(BANDS)
for index, (bound, _) in enumerate(BANDS):
    low = "" if index == 0 else f"{BANDS[index - 1][0]:.1f}"
    label = f"< {bound:.1f} ns" if index == 0 else (f">= {low} ns" if bound is None else f"{low} to {bound:.1f} ns")
    left = x0 + index * step
    top.shapes(band_layers[index]).insert(
        pya.Box(to_dbu(left), to_dbu(y0 - 0.16 * height), to_dbu(left + 0.12 * step), to_dbu(y0 - 0.06 * height)))
    text = pya.Text(f"{label} ({counts[index]})", pya.Trans(to_dbu(left + 0.15 * step), to_dbu(y0 - 0.14 * height)))
    top.shapes(legend_layer).insert(text)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("default-text-size", str(0.05 * height))
view.set_config("text-color", "#000000")
view.set_config("cell-box-visible", "false")
view.show_layout(layout, False)


def add_layer(layer_index, fill, frame, dither):
    info = layout.get_info(layer_index)
    node = pya.LayerPropertiesNode()
    node.source = f"{info.layer}/{info.datatype}"
    node.fill_color = int(fill[1:], 16)
    node.frame_color = int(frame[1:], 16)
    node.dither_pattern = dither
    view.insert_layer(view.end_layers(), node)


view.clear_layers()
add_layer(outline_layer, "#ffffff", "#000000", 1)
add_layer(macro_layer, "#c8c8c8", "#808080", 0)
add_layer(legend_layer, "#000000", "#000000", 1)
for index, (_, colour) in enumerate(BANDS):
    add_layer(band_layers[index], colour, colour, 0)
view.max_hier()
view.zoom_fit()
view.save_image(png, 2000, 1000)
print(f"{len(connections)} connections drawn, by band: {counts}")
