#!/usr/bin/env python3
"""Supply current density of grid analysis current files against the technology LEF's DC limits."""
import argparse
import collections
import csv
import re
import sys

LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
CUT_BETWEEN = {("Metal1", "Metal2"): "Via1", ("Metal2", "Metal3"): "Via2", ("Metal3", "Metal4"): "Via3",
               ("Metal4", "Metal5"): "Via4", ("Metal5", "TopMetal1"): "TopVia1",
               ("TopMetal1", "TopMetal2"): "TopVia2"}
HEADER = ["node0 layer", "node0 x location", "node0 y location", "node1 layer", "node1 x location",
          "node1 y location", "current"]
GRID_UM = 20.0
TOLERANCE_UM = 0.005
VIA_REACH_UM = 5.0
STUB_REACH_UM = 1.5


def fail(message):
    print(f"FAIL current_density: {message}")
    sys.exit(1)


def read_limits(path):
    limits = {}
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "LAYER":
                layer = words[1]
            elif len(words) >= 3 and words[0] == "DCCURRENTDENSITY" and words[1] == "AVERAGE" and layer:
                limits[layer] = float(words[2].rstrip(";"))
    return limits


def cells(x0, y0, x1, y1):
    for column in range(int(x0 // GRID_UM), int(x1 // GRID_UM) + 1):
        for row in range(int(y0 // GRID_UM), int(y1 // GRID_UM) + 1):
            yield column, row


def read_shapes(path):
    wires = collections.defaultdict(list)
    vias = collections.defaultdict(list)
    with open(path) as shapes:
        for number, line in enumerate(shapes, 1):
            words = line.split()
            if len(words) == 7 and words[0] == "wire":
                net, layer = words[1], words[2]
                box = tuple(float(value) for value in words[3:7])
                for cell in cells(box[0] - STUB_REACH_UM, box[1] - STUB_REACH_UM,
                                  box[2] + STUB_REACH_UM, box[3] + STUB_REACH_UM):
                    wires[(net, layer, cell)].append(box)
            elif len(words) == 10 and words[0] == "via":
                net, cut_layer = words[1], words[2]
                box = tuple(float(value) for value in words[3:7])
                entry = (box, int(words[7]), cut_layer)
                for cell in cells(box[0] - VIA_REACH_UM, box[1] - VIA_REACH_UM,
                                  box[2] + VIA_REACH_UM, box[3] + VIA_REACH_UM):
                    vias[(net, words[8], words[9], cell)].append(entry)
            else:
                fail(f"cannot parse row {number} of {path}: {line.strip()}")
    return wires, vias


def inside(box, x, y):
    return (box[0] - TOLERANCE_UM <= x <= box[2] + TOLERANCE_UM and
            box[1] - TOLERANCE_UM <= y <= box[3] + TOLERANCE_UM)


def distance(box, x, y):
    return max(box[0] - x, 0.0, x - box[2]) + max(box[1] - y, 0.0, y - box[3])


def cell_of(x, y):
    return int(x // GRID_UM), int(y // GRID_UM)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--shapes", required=True)
    parser.add_argument("--scale", type=float, required=True)
    parser.add_argument("--limit-pct", type=float, required=True)
    parser.add_argument("--worst", type=int, default=5)
    parser.add_argument("currents", nargs="+", help="NET=path of a current file")
    arguments = parser.parse_args()

    limits = read_limits(arguments.lef)
    for layer in LAYER_ORDER + list(CUT_BETWEEN.values()):
        if layer not in limits:
            fail(f"no DCCURRENTDENSITY for {layer} in {arguments.lef}")
    wires, vias = read_shapes(arguments.shapes)

    results = []
    for item in arguments.currents:
        net, _, path = item.partition("=")
        try:
            handle = open(path, newline="")
        except OSError:
            fail(f"current file {path} missing")
        with handle:
            reader = csv.reader(handle)
            header = next(reader, None)
            if header is None:
                fail(f"current file {path} is empty")
            if [re.sub(r"\s+", " ", field.strip().lower()) for field in header] != HEADER:
                fail(f"{path}: unknown header {','.join(header)}")

            # Wire rows are judged one by one; via rows are summed over their array first, because
            # the analysis may give an array one resistor or one for each cut.
            via_current = collections.defaultdict(float)
            via_entry = {}
            rows = 0
            links = 0
            for number, row in enumerate(reader, 2):
                try:
                    layer0, x0, y0, layer1, x1, y1, current = row
                    x0, y0, x1, y1, current = float(x0), float(y0), float(x1), float(y1), abs(float(current))
                except ValueError:
                    fail(f"cannot parse row {number} of {path}: {','.join(row)}")
                if layer0 not in LAYER_ORDER or layer1 not in LAYER_ORDER:
                    fail(f"unknown layer in row {number} of {path}: {','.join(row)}")
                rows += 1
                milliamps = current * 1000.0 * arguments.scale

                if layer0 == layer1:
                    best = None
                    for box in wires.get((net, layer0, cell_of(x0, y0)), []):
                        if inside(box, x0, y0) and inside(box, x1, y1):
                            if abs(y0 - y1) < TOLERANCE_UM and abs(x0 - x1) >= TOLERANCE_UM:
                                width = box[3] - box[1]
                            elif abs(x0 - x1) < TOLERANCE_UM and abs(y0 - y1) >= TOLERANCE_UM:
                                width = box[2] - box[0]
                            else:
                                width = min(box[2] - box[0], box[3] - box[1])
                            if best is None or width > best:
                                best = width
                    # A short link from a strap into a via landing lies in no one shape: it takes the
                    # narrower side of the shape that holds either end.
                    if best is None:
                        for x, y in ((x0, y0), (x1, y1)):
                            holders = [box for box in wires.get((net, layer0, cell_of(x, y)), []) if inside(box, x, y)]
                            for (bottom, top) in CUT_BETWEEN:
                                if layer0 in (bottom, top):
                                    holders += [entry[0] for entry in vias.get((net, bottom, top, cell_of(x, y)), [])
                                                if inside(entry[0], x, y)]
                            for box in holders:
                                width = min(box[2] - box[0], box[3] - box[1])
                                if width > 0.0 and (best is None or width < best):
                                    best = width
                        # Stubs into the cells' own supply pins end beside the followpin: they take
                        # the width of the wire that lies nearest, within 1.5 um of either end.
                        if best is None:
                            for x, y in ((x0, y0), (x1, y1)):
                                for box in wires.get((net, layer0, cell_of(x, y)), []):
                                    if distance(box, x, y) <= STUB_REACH_UM:
                                        width = min(box[2] - box[0], box[3] - box[1])
                                        if width > 0.0 and (best is None or width < best):
                                            best = width
                        if best is not None:
                            links += 1
                    if best is None or best <= 0.0:
                        fail(f"no {layer0} shape of {net} holds the segment in row {number} of {path}: {','.join(row)}")
                    density = milliamps / best
                    results.append((density / limits[layer0], net, layer0, (x0 + x1) / 2, (y0 + y1) / 2,
                                    milliamps, f"{best:.2f} um wide", density, limits[layer0], "mA/um"))
                else:
                    bottom, top = sorted((layer0, layer1), key=LAYER_ORDER.index)
                    # The analysis puts a via's nodes on its own grid, up to a few microns off the
                    # array, so the row goes to the array of that layer pair nearest either node.
                    found = None
                    nearest = VIA_REACH_UM
                    for x, y in ((x0, y0), (x1, y1)):
                        for entry in vias.get((net, bottom, top, cell_of(x, y)), []):
                            gap = distance(entry[0], x, y)
                            if gap <= nearest:
                                found = entry
                                nearest = gap
                    if found is None:
                        fail(f"no {bottom}-{top} via of {net} at the node in row {number} of {path}: {','.join(row)}")
                    key = (net, found[0], found[2])
                    via_current[key] += milliamps
                    via_entry[key] = found

            if rows == 0:
                fail(f"current file {path} has no rows")
            for key, milliamps in via_current.items():
                box, cuts, cut_layer = via_entry[key]
                if cuts <= 0 or cut_layer not in limits:
                    fail(f"via array at {box} of {net} has {cuts} cuts on {cut_layer}")
                density = milliamps / cuts
                results.append((density / limits[cut_layer], net, cut_layer, (box[0] + box[2]) / 2,
                                (box[1] + box[3]) / 2, milliamps, f"{cuts} cuts", density,
                                limits[cut_layer], "mA/cut"))
            print(f"{net}: {rows} rows from {path}, {links} of them links to a via landing or cell pin")

    results.sort(reverse=True)
    print(f"worst {arguments.worst} at {arguments.scale:g} times the analysed current:")
    print(f"{'net':5} {'layer':10} {'x_um':>10} {'y_um':>10} {'mA':>9} {'size':>14} {'density':>10} {'limit':>6} {'ratio_pct':>9}")
    for ratio, net, layer, x, y, milliamps, size, density, limit, unit in results[:arguments.worst]:
        print(f"{net:5} {layer:10} {x:10.2f} {y:10.2f} {milliamps:9.4f} {size:>14} {density:10.4f} {limit:6g} "
              f"{100 * ratio:9.1f}  {unit}")
    worst = results[0]
    print(f"FIGURE current_density_pct {100 * worst[0]:.1f}")
    figure = (f"worst {100 * worst[0]:.1f}% of the DC limit ({worst[2]} of {worst[1]} at "
              f"{worst[3]:.1f}, {worst[4]:.1f} um), limit {arguments.limit_pct:g}%, {len(results)} wires and via arrays")
    if 100 * worst[0] >= arguments.limit_pct:
        fail(figure)
    print(f"PASS current_density: {figure}")


if __name__ == "__main__":
    main()
