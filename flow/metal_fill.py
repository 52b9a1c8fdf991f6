# Activ, GatPoly and metal fill for the chip GDS, on the kit's filler datatypes
import re
import time

import pya

FILLER = 22
NOFILL = 23
TILE = 200.0
HALO = 6.0

start = time.time()
layout = pya.Layout()
layout.read(input)
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


def log(text):
    print(f"[{time.time() - start:6.1f} s] {text}", flush=True)


def layer(number, datatype=0):
    return layout.layer(number, datatype)


def shapes_in(box, *pairs, skip=()):
    """Shapes of the layers within the box, leaving out the named cells."""
    region = pya.Region()
    for number, datatype in pairs:
        shapes = top.begin_shapes_rec_overlapping(layer(number, datatype), box)
        for pattern in skip:
            shapes.unselect_cells(pattern)
        region.insert(shapes)
    region &= pya.Region(box)
    region.merged_semantics = False
    return region


def band(region, distance):
    """Both sides of every edge, for rules that also bind inside a well."""
    return region.sized(um(distance)) - region.sized(-um(distance))


# Fill area inside the seal ring
# With the seal ring in place, fill stays inside its opening. Without it, a band
# as wide as the kit's seal ring and its clearance is left free at the die edge.
die_box = top.bbox()
die = pya.Region(die_box)
seal = pya.Region(top.begin_shapes_rec(layer(39, 0)))
seal_margin = 6.0
if seal.is_empty():
    reserve = 45.0
    inside = die.sized(-um(reserve))
    corner = um(110.0)
    box = inside.bbox()
    for x, y, sx, sy in ((box.left, box.bottom, 1, 1), (box.right, box.bottom, -1, 1),
                         (box.left, box.top, 1, -1), (box.right, box.top, -1, -1)):
        inside -= pya.Region(pya.Polygon([pya.Point(x, y), pya.Point(x + sx * corner, y),
                                          pya.Point(x, y + sy * corner)]))
    log(f"no seal ring, {reserve} um kept free at the die edge")
else:
    inside = seal.holes().sized(-um(seal_margin))
    log(f"seal ring found, fill kept {seal_margin} um inside it")

# Cell outlines by kind
# Bond pads keep every fill out, and the I/O cells, corners and pad fillers every
# fill but Metal2's. SRAMs keep out the device layers and Metal1 to Metal4, which
# they use themselves. Standard cells keep out the device layers only, since no
# device layer may be drawn over a placed cell.
# The pad ring is close to a third of the die, and its cells draw about 10% of
# their area in Metal2 (run 14): kept out whole, they left the die at 34.26%
# Metal2 against the 35% minimum (M2.j). Metal2 fill therefore enters them,
# kept from their own Metal2 by the fill spacing.
pad_name = re.compile(r"sg13g2_(IOPad|Corner|Filler\d)")
bond_name = re.compile(r"bondpad")
macro_name = re.compile(r"RM_IHPSG13_")
skip_name = re.compile(r"VIA_|sealring")


def outlines(box):
    pads, bonds, macros, cells = [], [], [], []
    for instance in top.each_overlapping_inst(box):
        name = instance.cell.name
        if skip_name.match(name):
            continue
        if pad_name.match(name):
            pads.append(pya.Polygon(instance.bbox()))
        elif bond_name.match(name):
            bonds.append(pya.Polygon(instance.bbox()))
        elif macro_name.match(name):
            macros.append(pya.Polygon(instance.bbox()))
        else:
            cells.append(pya.Polygon(instance.bbox()))
    return pya.Region(pads), pya.Region(bonds), pya.Region(macros), pya.Region(cells)


# Fill cells
# Each kind of fill is one cell of boxes, placed by fill_region into a holder
# and copied flat into the top cell at the end.
class Fill:
    def __init__(self, name, shapes, width, height, space):
        self.name = name
        self.cell = layout.create_cell(f"fill_{name}")
        for pair, box in shapes:
            self.cell.shapes(layer(*pair)).insert(pya.Box(*[um(value) for value in box]))
        self.pairs = [pair for pair, _ in shapes]
        self.holder = layout.create_cell(f"fill_{name}_holder")
        self.footprint = pya.Box(0, 0, um(width), um(height))
        self.row = pya.Vector(um(width + space), 0)
        self.column = pya.Vector(0, um(height + space))
        self.margin = pya.Vector(um(space), um(space))

    def place(self, region):
        """Fill the region, each polygon at its own origin, and return what is left."""
        remaining, unfilled = pya.Region(), pya.Region()
        self.holder.fill_region(region, self.cell.cell_index(), self.footprint, self.row, self.column,
                                None, remaining, self.margin, unfilled)
        return remaining + unfilled

    def placed(self, box, number):
        return pya.Region(self.holder.begin_shapes_rec_overlapping(layer(number, FILLER), box))

    def commit(self):
        count = self.holder.child_instances()
        self.holder.flatten(False)
        for pair in self.pairs:
            top.shapes(layer(*pair)).insert(self.holder.shapes(layer(*pair)))
        layout.delete_cell(self.holder.cell_index())
        layout.delete_cell(self.cell.cell_index())
        log(f"{self.name}: {count} fill cells")


# Activ and GatPoly
# Where both are allowed, a GatPoly square covers each Activ square with 0.2 to
# spare on every side, which meets the end cap rule GFil.j. Activ squares alone
# then fill what only Activ allows, and GatPoly bars what only GatPoly allows.
activ_size = 4.0
poly_over = 0.2
poly_size = activ_size + 2 * poly_over
pair = Fill("ActivGatPoly", [((1, FILLER), (poly_over, poly_over, poly_over + activ_size, poly_over + activ_size)),
                             ((5, FILLER), (0, 0, poly_size, poly_size))], poly_size, poly_size, 0.8)
activ_only = Fill("Activ", [((1, FILLER), (0, 0, activ_size, activ_size))], activ_size, activ_size, 0.6)
poly_only = Fill("GatPoly", [((5, FILLER), (0, 0, poly_size, 1.4))], poly_size, 1.4, 0.8)

# Metal patterns, sparse to dense, as (width, height, space)
# Each tile takes the sparsest pattern that brings its layer to the target
# density, and narrow bars in the gaps between rails and wires when squares
# alone fall short. Routing that is dense already thus gets little fill, which
# keeps the global density under its 60% limit. Metal3 to Metal5 aim lower,
# because the SRAMs and pads, where no fill goes, are dense on them already.
metal_layers = [("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50), ("Metal5", 67)]
target = {8: 0.45, 10: 0.45, 30: 0.38, 50: 0.38, 67: 0.38, 126: 0.45, 134: 0.45}
top_layers = [("TopMetal1", 126), ("TopMetal2", 134)]
metal_patterns = [(2.0, 2.0, 2.0), (3.0, 3.0, 1.5), (4.0, 4.0, 1.0)]
top_patterns = [(5.0, 5.0, 5.0), (5.0, 10.0, 4.0), (5.0, 10.0, 3.0)]


def coverage(width, height, space):
    return width * height / ((width + space) * (height + space))


metal_fill = {}
for name, number in metal_layers + top_layers:
    patterns = top_patterns if number in (126, 134) else metal_patterns
    metal_fill[number] = [(coverage(*pattern), Fill(f"{name}_{index}", [((number, FILLER), (0, 0) + pattern[:2])], *pattern))
                          for index, pattern in enumerate(patterns)]
narrow_fill = {number: Fill(f"{name}_narrow", [((number, FILLER), (0, 0, 2.0, 1.0))], 2.0, 1.0, 0.6)
               for name, number in metal_layers}


def fill_to_target(tile, number, free, metal):
    tile_region = pya.Region(tile)
    drawn = metal & tile_region
    drawn.merged_semantics = True
    need = target[number] * tile.area() - drawn.area()
    free_area = free.area()
    if need <= 0 or free_area == 0:
        return
    chosen = metal_fill[number][-1]
    for fraction, kind in metal_fill[number]:
        if fraction * free_area >= need:
            chosen = (fraction, kind)
            break
    remaining = chosen[1].place(free)
    if number in narrow_fill:
        placed = chosen[1].placed(tile, number) & tile_region
        if placed.area() < need:
            narrow_fill[number].place(remaining)


pad_cells = ["sg13g2_IOPad*", "sg13g2_Corner", "sg13g2_Filler*"]
bond_cells = ["bondpad*"]
macro_cells = ["RM_IHPSG13_*"]


def top_shapes(box, *pairs):
    """Shapes drawn in the top cell itself, outside every placed cell."""
    region = pya.Region()
    for number, datatype in pairs:
        shapes = top.begin_shapes_rec_overlapping(layer(number, datatype), box)
        shapes.max_depth = 0
        region.insert(shapes)
    return region & pya.Region(box)


def fill_tile(tile):
    halo = tile.enlarged(um(HALO), um(HALO))
    pads, bonds, macros, cells = outlines(halo)
    region = inside & pya.Region(tile)
    trans = shapes_in(halo, (26, 0))

    # Activ:filler keeps 0.42 from Activ, 1.1 from Cont and GatPoly, 1.0 from
    # the edges of NWell and nBuLay and from TRANS, and 1.5 from the edges of
    # PWell:block (AFil.c1, c, d, e, i). GatPoly:filler keeps 1.1 from Activ,
    # GatPoly, Cont, pSD, nSD:block, SalBlock, TRANS and the edges of NWell and
    # nBuLay (GFil.d, e, f). Every placed cell is kept out with the widest of
    # these spacings, so only shapes of the top cell itself are looked at.
    # Each tile is cut back by half a fill spacing, so fill never meets across a tile edge.
    device = region.sized(-um(0.4)) - (pads + bonds + macros + cells).sized(um(1.5))
    if not device.is_empty():
        activ = top_shapes(halo, (1, 0), (1, 20))
        poly = top_shapes(halo, (5, 0))
        contact = top_shapes(halo, (6, 0))
        wells = top_shapes(halo, (31, 0), (32, 0))
        activ_keepout = (activ.sized(um(0.42)) + (contact + poly).sized(um(1.1)) + band(wells, 1.0)
                         + trans.sized(um(1.0)) + band(top_shapes(halo, (46, 21)), 1.5)
                         + top_shapes(halo, (1, NOFILL)))
        poly_keepout = ((activ + poly + contact + top_shapes(halo, (14, 0), (7, 21), (28, 0))).sized(um(1.1))
                        + band(wells, 1.1) + trans.sized(um(1.1)) + top_shapes(halo, (5, NOFILL)))
        activ_free = device - activ_keepout
        poly_free = device - poly_keepout
        pair.place(poly_free & activ_free.sized(um(poly_over)))
        placed_activ = pair.placed(halo, 1)
        placed_poly = pair.placed(halo, 5)
        activ_only.place(activ_free - placed_activ.sized(um(0.6)) - placed_poly.sized(um(0.42)))
        placed_activ += activ_only.placed(halo, 1)
        poly_only.place(poly_free - placed_poly.sized(um(0.8)) - placed_activ.sized(um(0.5)))

    # Metal:filler keeps 0.42 from the metal of its layer (MFil.c) and 1.0 from
    # TRANS. The gap between passes keeps merged fill under 5 um (MFil.a2).
    # Bond pads, pads but on Metal2, and SRAMs below Metal5 are kept out whole.
    no_metal_fill = shapes_in(halo, (160, 0))
    for name, number in metal_layers:
        skip = bond_cells + ([] if number == 10 else pad_cells) + ([] if number == 67 else macro_cells)
        blocked = bonds + (pads if number != 10 else pya.Region()) + (macros if number != 67 else pya.Region())
        metal = shapes_in(halo, (number, 0), (number, 2), (number, 24), skip=skip)
        keepout = (blocked.sized(um(0.5)) + metal.sized(um(0.42)) + trans.sized(um(1.0)) + no_metal_fill
                   + shapes_in(halo, (number, NOFILL)))
        fill_to_target(tile, number, region.sized(-um(0.5)) - keepout, metal)

    # TopMetal:filler is 5 to 10 um wide and keeps 3.0 from TopMetal and from
    # other fill, and 4.9 from TRANS (TM1Fil.a, a1, b, c, d).
    for name, number in top_layers:
        metal = shapes_in(halo, (number, 0), (number, 2), (number, 24), skip=pad_cells + bond_cells)
        keepout = ((pads + bonds).sized(um(3.0)) + metal.sized(um(3.0)) + trans.sized(um(4.9)) + no_metal_fill
                   + shapes_in(halo, (number, NOFILL)))
        fill_to_target(tile, number, region.sized(-um(1.5)) - keepout, metal)


step = um(TILE)
columns = (die_box.width() + step - 1) // step
rows = (die_box.height() + step - 1) // step
for row in range(rows):
    for column in range(columns):
        x = die_box.left + column * step
        y = die_box.bottom + row * step
        fill_tile(pya.Box(x, y, min(x + step, die_box.right), min(y + step, die_box.top)))
    log(f"row {row + 1} of {rows} filled")

for fill in ([pair, activ_only, poly_only] + [kind for kinds in metal_fill.values() for _, kind in kinds]
             + list(narrow_fill.values())):
    fill.commit()

# Fill to fill spacing
# Fill of one layer keeps the kit's fill spacing within a pattern and across tiles, but two bars
# in neighbouring free areas, cut apart by a bevelled keep-out corner, can face each other closer
# than that: run 14 had 52 such pairs on Metal2, 30 on Metal3, 5 on Metal4 and 1 on Metal5 (M2Fil.b
# to M5Fil.b, 0.42 um). Both shapes of each such pair are removed.
fill_space = {number: 0.42 for _, number in metal_layers}
fill_space.update({number: 3.0 for _, number in top_layers})
for name, number in metal_layers + top_layers:
    shapes = top.shapes(layer(number, FILLER))
    fill = pya.Region(shapes)
    close = fill.space_check(um(fill_space[number]))
    if close.is_empty():
        continue
    removed = fill.interacting(close.polygons(1))
    shapes.clear()
    shapes.insert(fill - removed)
    log(f"{name}: {removed.count()} fill shapes closer than {fill_space[number]} um to another removed")

# Fill added, against the die area the kit's deck divides by
die_area = die.area()
for name, number in [("Activ", 1), ("GatPoly", 5)] + metal_layers + top_layers:
    added = pya.Region(top.shapes(layer(number, FILLER))).area()
    log(f"{name:10s} fill {100.0 * added / die_area:6.2f} % of the die")

layout.write(output)
log(f"written {output}")
