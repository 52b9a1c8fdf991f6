#!/usr/bin/env python3
# IR-drop and current-density map pictures from sign-off's static IR analysis
import argparse
import csv
import math
import os
import re
import subprocess
import sys

import numpy
import klayout.db as db
import klayout.lay as lay

DIE_UM = (3950.0, 1580.0)
CELL_UM = 20.0
NOMINAL_V = 1.2
SCALE = 1.25
DROP_TARGET_PCT = 2.0
DENSITY_TARGET_PCT = 70.0
VOLTAGE_HEADER = ["instance", "terminal", "layer", "x location", "y location", "voltage"]
CURRENT_HEADER = ["node0 layer", "node0 x location", "node0 y location", "node1 layer", "node1 x location",
                  "node1 y location", "current"]
BINS = 10
PALETTE = [(0.0, (48, 18, 120)), (0.25, (35, 110, 190)), (0.5, (40, 180, 120)), (0.75, (240, 210, 40)),
           (1.0, (215, 30, 30))]
SCRIPTS = os.path.dirname(os.path.abspath(__file__))
DBU = 0.001


def fail(message):
    print(f"FAIL ir_maps: {message}")
    sys.exit(1)


def open_table(path, header):
    if not os.path.isfile(path):
        fail(f"{path} missing")
    handle = open(path, newline="")
    reader = csv.reader(handle)
    first = next(reader, None)
    if first is None:
        fail(f"{path} is empty")
    if [re.sub(r"\s+", " ", field.strip().lower()) for field in first] != header:
        fail(f"{path}: unknown header {','.join(first)}")
    return handle, reader


def read_drops(path, rail):
    handle, reader = open_table(path, VOLTAGE_HEADER)
    points = []
    with handle:
        for number, row in enumerate(reader, 2):
            try:
                _, _, _, x, y, volts = row
                x, y, volts = float(x), float(y), float(volts)
            except ValueError:
                fail(f"cannot parse row {number} of {path}: {','.join(row)}")
            drop = NOMINAL_V - volts if rail == "VDD" else volts
            points.append((x, y, 100.0 * SCALE * drop / NOMINAL_V))
    if not points:
        fail(f"{path} has no rows")
    return points


def check_currents(path):
    # current_density.py checks the rows as well, but only after the shape dump, so a bad file is
    # caught here first.
    handle, reader = open_table(path, CURRENT_HEADER)
    rows = 0
    with handle:
        for number, row in enumerate(reader, 2):
            try:
                if len(row) != 7:
                    raise ValueError
                for value in row[1:3] + row[4:7]:
                    float(value)
            except ValueError:
                fail(f"cannot parse row {number} of {path}: {','.join(row)}")
            rows += 1
    if rows == 0:
        fail(f"{path} has no rows")


def read_densities(input_dir, work, odb, lef):
    currents = []
    for net in ("VDD", "VSS"):
        path = os.path.join(input_dir, f"{net}.current.csv")
        check_currents(path)
        currents.append(f"{net}={path}")
    if not os.path.isfile(odb):
        fail(f"database {odb} missing")
    if not os.path.isfile(lef):
        fail(f"technology LEF {lef} missing")

    # Supply shapes
    shapes = os.path.join(work, "shapes.txt")
    environment = dict(os.environ, CURRENT_DB=odb, CURRENT_NETS="VDD VSS", CURRENT_SHAPES_OUT=shapes)
    with open(os.path.join(work, "shapes.log"), "w") as log:
        status = subprocess.call(["openroad", "-no_splash", "-threads", "2", "-exit",
                                  os.path.join(SCRIPTS, "current_density_shapes.tcl")],
                                 env=environment, stdout=log, stderr=subprocess.STDOUT, timeout=900)
    if status != 0 or not os.path.getsize(shapes):
        fail(f"supply shape dump exited with {status}, see {work}/shapes.log")

    # Every segment and via array, through the project's own density check
    result = subprocess.run([sys.executable, os.path.join(SCRIPTS, "current_density.py"), "--lef", lef,
                             "--shapes", shapes, "--scale", str(SCALE), "--limit-pct", str(DENSITY_TARGET_PCT),
                             "--worst", "100000000"] + currents,
                            capture_output=True, text=True, timeout=1800)
    with open(os.path.join(work, "density.txt"), "w") as log:
        log.write(result.stdout + result.stderr)
    verdict = re.search(r"^(PASS|FAIL) current_density: .*?(\d+) wires and via arrays$", result.stdout, re.M)
    if verdict is None:
        lines = (result.stdout + result.stderr).strip().splitlines()
        fail(f"current_density.py gave no figure: {lines[-1] if lines else 'no output'}")

    points = []
    table = False
    for line in result.stdout.splitlines():
        words = line.split()
        if line.startswith("net "):
            table = True
        elif line.startswith("FIGURE"):
            break
        elif table:
            points.append((float(words[2]), float(words[3]), float(words[-2]), words[1], words[0]))
    if len(points) != int(verdict.group(2)):
        fail(f"read {len(points)} of {verdict.group(2)} density rows from current_density.py")
    return points


def grid_of(points):
    columns = math.ceil(DIE_UM[0] / CELL_UM)
    rows = math.ceil(DIE_UM[1] / CELL_UM)
    values = numpy.array([point[:3] for point in points])
    column = numpy.clip((values[:, 0] // CELL_UM).astype(int), 0, columns - 1)
    row = numpy.clip((values[:, 1] // CELL_UM).astype(int), 0, rows - 1)
    grid = numpy.full((rows, columns), -numpy.inf)
    numpy.maximum.at(grid, (row, column), values[:, 2])
    return grid, points[int(numpy.argmax(values[:, 2]))]


def nice_top(worst):
    step = worst / BINS
    power = 10.0 ** math.floor(math.log10(step))
    for factor in (1, 2, 2.5, 4, 5, 10):
        if factor * power >= step:
            return BINS * factor * power
    return BINS * 10 * power


def colour(fraction):
    for (low, low_rgb), (high, high_rgb) in zip(PALETTE, PALETTE[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            rgb = [round(a + t * (b - a)) for a, b in zip(low_rgb, high_rgb)]
            return (rgb[0] << 16) | (rgb[1] << 8) | rgb[2]
    return 0


def box(x0, y0, x1, y1):
    return db.Box(round(x0 / DBU), round(y0 / DBU), round(x1 / DBU), round(y1 / DBU))


def text(cell, layer, string, x, y, height, right=False, paper=None):
    glyphs = db.TextGenerator.default_generator().text(string, DBU, height / 0.7)
    if right:
        x -= glyphs.bbox().width() * DBU
    glyphs.move(round(x / DBU), round(y / DBU))
    cell.shapes(layer).insert(glyphs)
    if paper is not None:
        cell.shapes(paper).insert(glyphs.bbox().enlarged(round(12 / DBU)))


def frame(cell, layer, x0, y0, x1, y1, width):
    for piece in (box(x0, y0, x1, y0 + width), box(x0, y1 - width, x1, y1),
                  box(x0, y0, x0 + width, y1), box(x1 - width, y0, x1, y1)):
        cell.shapes(layer).insert(piece)


def draw(grid, worst, title, subtitle, label, unit, path):
    layout = db.Layout()
    layout.dbu = DBU
    top = layout.create_cell("MAP")
    ink = layout.layer(100, 0)
    marker = layout.layer(101, 0)
    paper = layout.layer(102, 0)
    bins = [layout.layer(number, 0) for number in range(BINS)]
    width, height = DIE_UM

    # Map cells
    scale_top = nice_top(max(worst[2], 1e-9))
    rows, columns = grid.shape
    for row in range(rows):
        for column in range(columns):
            value = grid[row, column]
            if numpy.isfinite(value):
                number = min(int(value / scale_top * BINS), BINS - 1)
                top.shapes(bins[max(number, 0)]).insert(
                    box(column * CELL_UM, row * CELL_UM, min((column + 1) * CELL_UM, width),
                        min((row + 1) * CELL_UM, height)))
    frame(top, ink, -4, -4, width + 4, height + 4, 4)

    # Worst place
    x, y = worst[0], worst[1]
    frame(top, paper, x - 62, y - 62, x + 62, y + 62, 6)
    frame(top, marker, x - 56, y - 56, x + 56, y + 56, 12)
    top.shapes(marker).insert(box(x - 90, y - 4, x + 90, y + 4))
    top.shapes(marker).insert(box(x - 4, y - 90, x + 4, y + 90))
    label_x = x + 90 if x < width - 1500 else x - 90
    label_y = min(max(y + 70, 20), height - 70)
    text(top, marker, label, label_x, label_y, 45, right=label_x < x, paper=paper)

    # Colour scale
    bar_x = width + 150
    step = height / BINS
    decimals = max(0, -math.floor(math.log10(scale_top / BINS) + 1e-9) + 1)
    for number in range(BINS):
        top.shapes(bins[number]).insert(box(bar_x, number * step, bar_x + 100, (number + 1) * step))
    frame(top, ink, bar_x - 3, -3, bar_x + 103, height + 3, 3)
    for number in range(BINS + 1):
        top.shapes(ink).insert(box(bar_x + 100, number * step - 2, bar_x + 125, number * step + 2))
        text(top, ink, f"{number * scale_top / BINS:.{decimals}f}", bar_x + 140, number * step - 20, 40)
    text(top, ink, unit, bar_x - 20, height + 40, 45)

    # Titles and axes
    text(top, ink, title, 0, height + 190, 56)
    text(top, ink, subtitle, 0, height + 90, 42)
    text(top, ink, "0", -10, -75, 40)
    text(top, ink, f"{width:.0f} um", width, -75, 40, right=True)
    text(top, ink, f"{height:.0f} um", -20, height - 40, 40, right=True)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    # The last layer in the list is drawn on top
    for layer, fill in [(bins[number], colour((number + 0.5) / BINS)) for number in range(BINS)] + [
            (paper, 0xffffff), (ink, 0x000000), (marker, 0x000000)]:
        info = layout.get_info(layer)
        node = lay.LayerPropertiesNode()
        node.source = f"{info.layer}/{info.datatype}@1"
        node.fill_color = fill
        node.frame_color = fill
        node.dither_pattern = 0
        node.width = 0
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    extent = db.DBox(-330, -130, width + 520, height + 290)
    pixels = 1200
    view.save_image_with_options(path, pixels, round(pixels * extent.height() / extent.width()), 0, 2, 0,
                                 extent, False)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("input", help="sign-off's ir folder")
    parser.add_argument("output")
    parser.add_argument("--odb", required=True, help="routed database that the analysis read")
    parser.add_argument("--lef", default=os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref",
                                                      "sg13g2_stdcell", "lef", "sg13g2_tech.lef"))
    arguments = parser.parse_args()
    os.makedirs(arguments.output, exist_ok=True)

    # Inputs first, so that a bad file stops the run before any picture is written
    drops = {rail: read_drops(os.path.join(arguments.input, f"{rail}.voltage.csv"), rail) for rail in ("VDD", "VSS")}
    densities = read_densities(arguments.input, arguments.output, arguments.odb, arguments.lef)

    # Static drop
    source = f"Sign-off static IR at full load, scaled by {SCALE:g}, worst pin per {CELL_UM:g} um cell"
    for rail in ("VDD", "VSS"):
        grid, worst = grid_of(drops[rail])
        millivolts = worst[2] / 100.0 * NOMINAL_V * 1000.0
        title = (f"{rail} static drop at {SCALE:g} x full load: worst {worst[2]:.2f}% of {NOMINAL_V:g} V "
                 f"({millivolts / 1000.0:.4f} V), target {DROP_TARGET_PCT:g}%")
        label = f"worst {worst[2]:.2f}% at ({worst[0]:.0f}, {worst[1]:.0f})"
        draw(grid, worst, title, source, label, "% of 1.2 V", os.path.join(arguments.output, f"ir_{rail.lower()}.png"))
        print(f"{rail}: {len(drops[rail])} pins, worst drop {worst[2]:.2f}% ({millivolts:.1f} mV) at "
              f"{worst[0]:.1f}, {worst[1]:.1f} um, target {DROP_TARGET_PCT:g}%")

    # Current density
    grid, worst = grid_of(densities)
    title = (f"Supply current density at {SCALE:g} x full load: worst {worst[2]:.1f}% of the DC limit, "
             f"target {DENSITY_TARGET_PCT:g}%")
    source = f"Sign-off grid currents through current_density.py, worst layer of VDD and VSS per {CELL_UM:g} um cell"
    label = f"worst {worst[2]:.1f}% {worst[4]} {worst[3]} at ({worst[0]:.0f}, {worst[1]:.0f})"
    draw(grid, worst, title, source, label, "% of limit", os.path.join(arguments.output, "current_density.png"))
    print(f"current density: {len(densities)} wires and via arrays, worst {worst[2]:.1f}% of the DC limit "
          f"({worst[4]} {worst[3]} at {worst[0]:.1f}, {worst[1]:.1f} um), target {DENSITY_TARGET_PCT:g}%")


if __name__ == "__main__":
    main()
