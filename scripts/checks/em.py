#!/usr/bin/env python3
import argparse
import csv
import sys
from collections import defaultdict
from pathlib import Path

PEAK_FACTOR = 1.25
LIMIT_SHARE = 0.7 * 0.5
HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
GRID_UM = 5.0

# The solver keeps a node every 10 um or every ten tracks, whichever is less, and merges nodes
# nearer than half of that, so a via line can end up to that far from the via it stands for.
NODE_PITCH_UM = 10.0
NODE_PITCH_TRACKS = 10

# odb orientations as (x, y) -> (a x + b y, c x + d y) before the origin is added
ORIENTS = {"R0": (1, 0, 0, 1), "MX": (1, 0, 0, -1), "MY": (-1, 0, 0, 1), "R180": (-1, 0, 0, -1),
           "R90": (0, -1, 1, 0), "R270": (0, 1, -1, 0), "MXR90": (0, 1, 1, 0), "MYR90": (0, -1, -1, 0)}


class CheckError(Exception):
    pass


def read_tech_lef(path):
    layers = []
    limits = {}
    pitches = {}
    kinds = {}
    block = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if block is None:
            if words[-1] != ";" and words[0] != "END":
                block = (words[0], words[1] if len(words) > 1 else words[0])
            continue
        if words[0] == "END" and words[1:2] in ([block[1]], [block[0]]):
            block = None
            continue
        if block[0] != "LAYER":
            continue
        name = block[1]
        if words[0] == "TYPE":
            kinds[name] = words[1]
            if words[1] in ("ROUTING", "CUT"):
                layers.append(name)
        elif words[0] == "PITCH":
            pitches[name] = float(words[1])
        elif words[0] == "DCCURRENTDENSITY":
            if len(words) != 4 or words[1] != "AVERAGE" or words[3] != ";":
                raise CheckError(f"{path}:{number}: DCCURRENTDENSITY in a form this check does not read: {line.strip()}")
            limits[name] = float(words[2])
    if block is not None:
        raise CheckError(f"{path}: {block[0]} {block[1]} is not closed")
    return layers, kinds, limits, pitches


class Grid:
    def __init__(self):
        self.cells = defaultdict(list)

    def add(self, item, x0, y0, x1, y1):
        for i in range(int(x0 // GRID_UM), int(x1 // GRID_UM) + 1):
            for j in range(int(y0 // GRID_UM), int(y1 // GRID_UM) + 1):
                self.cells[i, j].append(item)

    def near(self, x, y):
        return self.cells.get((int(x // GRID_UM), int(y // GRID_UM)), ())

    def around(self, x, y, reach):
        found = {}
        for i in range(int((x - reach) // GRID_UM), int((x + reach) // GRID_UM) + 1):
            for j in range(int((y - reach) // GRID_UM), int((y + reach) // GRID_UM) + 1):
                for item in self.cells.get((i, j), ()):
                    found[id(item)] = item
        return found.values()


def read_shapes(path):
    shapes = defaultdict(Grid)
    pins = defaultdict(Grid)
    vias = defaultdict(Grid)
    via_list = []
    nets = []
    masters = defaultdict(list)
    instances = []
    dbu = None
    with open(path) as f:
        for number, line in enumerate(f, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            try:
                if kind == "dbu":
                    dbu = float(fields[1])
                elif kind == "net":
                    nets.append(fields[1])
                elif kind == "shape":
                    box = [int(v) / dbu for v in fields[3:7]]
                    shapes[fields[1], fields[2]].add(tuple(box), *box)
                elif kind == "via":
                    box = [int(v) / dbu for v in fields[3:7]]
                    via = {"net": fields[1], "layer": fields[2], "box": box, "cuts": int(fields[7]), "current": 0.0}
                    via_list.append(via)
                    vias[fields[1], fields[2]].add(via, *box)
                elif kind == "pin":
                    masters[fields[1]].append((fields[2], fields[3], [int(v) for v in fields[4:8]]))
                elif kind == "inst":
                    terms = fields[5].split()
                    instances.append((fields[1], int(fields[2]), int(fields[3]), ORIENTS[fields[4]],
                                      dict(zip(terms[0::2], terms[1::2]))))
                else:
                    raise ValueError(f"unknown record {kind}")
            except (ValueError, IndexError, KeyError, TypeError) as error:
                raise CheckError(f"{path}:{number}: unreadable shape record ({error})")
    if dbu is None or not nets:
        raise CheckError(f"{path}: no units or no supply nets")

    for master, ox, oy, (a, b, c, d), connections in instances:
        for mterm, layer, (x0, y0, x1, y1) in masters[master]:
            net = connections.get(mterm)
            if net is None:
                continue
            xs = (a * x0 + b * y0 + ox, a * x1 + b * y1 + ox)
            ys = (c * x0 + d * y0 + oy, c * x1 + d * y1 + oy)
            box = (min(xs) / dbu, min(ys) / dbu, max(xs) / dbu, max(ys) / dbu)
            pins[net, layer].add(box, *box)
    return nets, shapes, pins, vias, via_list


def holds(box, x, y, slack=0.0):
    return box[0] - slack <= x <= box[2] + slack and box[1] - slack <= y <= box[3] + slack


def narrow_side(box):
    return min(box[2] - box[0], box[3] - box[1])


# A segment is held to the narrow side of the widest grid shape that holds both of its ends,
# else of the narrower of the widest grid shapes at each end. The solver's own width is that of
# a slice of the merged metal, which is not in its file, and the narrow side is never wider
# than the metal across any direction of flow. An end inside a cell or macro pin only is left
# out, and a segment with both ends there is the library's metal and is not judged.
def widest(grid, x, y):
    widths = [narrow_side(b) for b in grid.near(x, y) if holds(b, x, y)]
    return max(widths) if widths else None


def segment_width(grid, x0, y0, x1, y1):
    both = [narrow_side(b) for b in grid.near(x0, y0) if holds(b, x0, y0) and holds(b, x1, y1)]
    if both:
        return max(both)
    ends = [w for w in (widest(grid, x0, y0), widest(grid, x1, y1)) if w is not None]
    return min(ends) if ends else None


def check_net(net, path, layers, kinds, limits, pitches, shapes, pins, vias):
    below = {}
    for i, name in enumerate(layers):
        if kinds[name] == "CUT" and 0 < i < len(layers) - 1:
            below[layers[i - 1], layers[i + 1]] = name
    reach = {name: min(NODE_PITCH_UM, NODE_PITCH_TRACKS * pitches[name]) for name in pitches}

    worst_wire = None
    worst_pin = None
    by_layer = {}
    lines = 0
    in_pins = 0
    unplaced = []
    over = []
    with open(path, newline="") as f:
        rows = csv.reader(f)
        header = next(rows, None)
        if header != HEADER:
            raise CheckError(f"{path}: header {header} is not the solver's current file header")
        for number, row in enumerate(rows, 2):
            try:
                if len(row) != 7:
                    raise ValueError(f"{len(row)} fields")
                layer0, layer1 = row[0], row[3]
                x0, y0, x1, y1 = (float(row[i]) for i in (1, 2, 4, 5))
                current = abs(float(row[6]))
            except ValueError as error:
                raise CheckError(f"{path}:{number}: unparsed line ({error}): {','.join(row)}")
            lines += 1

            if layer0 == layer1:
                if kinds.get(layer0) != "ROUTING":
                    raise CheckError(f"{path}:{number}: {layer0} is not a routing layer of the technology LEF")
                if layer0 not in limits:
                    raise CheckError(f"{path}:{number}: {layer0} has no DCCURRENTDENSITY in the technology LEF")
                width = segment_width(shapes[net, layer0], x0, y0, x1, y1)
                pin_only = width is None
                if pin_only:
                    width = segment_width(pins[net, layer0], x0, y0, x1, y1)
                if width is None:
                    unplaced.append(f"{layer0} ({x0:.2f} {y0:.2f})-({x1:.2f} {y1:.2f})")
                    continue
                allowed = LIMIT_SHARE * limits[layer0] * 1e-3 * width
                item = {"layer": layer0, "at": (x0, y0, x1, y1), "current": current, "width": width,
                        "allowed": allowed, "ratio": PEAK_FACTOR * current / allowed}
                if pin_only:
                    in_pins += 1
                    if worst_pin is None or item["ratio"] > worst_pin["ratio"]:
                        worst_pin = item
                    continue
                by_layer[layer0] = max(by_layer.get(layer0, 0.0), item["ratio"])
                if item["ratio"] > 1.0:
                    over.append(f"{net} strap {layer0} ({x0:.2f} {y0:.2f})-({x1:.2f} {y1:.2f}), "
                                f"{current * 1e3:.4f} mA on {width:.2f} um, ratio {item['ratio']:.3f}")
                if worst_wire is None or item["ratio"] > worst_wire["ratio"]:
                    worst_wire = item
                continue

            pair = (layer0, layer1) if (layer0, layer1) in below else (layer1, layer0)
            cut = below.get(pair)
            if cut is None:
                raise CheckError(f"{path}:{number}: {layer0} and {layer1} are not joined by one cut layer")
            if cut not in limits:
                raise CheckError(f"{path}:{number}: {cut} has no DCCURRENTDENSITY in the technology LEF")
            slack = max(reach[layer0], reach[layer1])
            found = [v for v in vias[net, cut].around(x0, y0, slack)
                     if holds(v["box"], x0, y0, slack) and holds(v["box"], x1, y1, slack)]
            if not found:
                unplaced.append(f"{cut} ({x0:.2f} {y0:.2f})-({x1:.2f} {y1:.2f})")
                continue
            # Each via the line may stand for takes all of its current.
            for via in found:
                via["current"] += current

    if lines == 0:
        raise CheckError(f"{path}: no segments")
    return lines, worst_wire, unplaced, in_pins, worst_pin, by_layer, over


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--shapes", required=True)
    parser.add_argument("--current", action="append", default=[], metavar="NET=FILE")
    args = parser.parse_args()

    try:
        layers, kinds, limits, pitches = read_tech_lef(args.tech_lef)
        nets, shapes, pins, vias, via_list = read_shapes(args.shapes)
        files = {}
        for item in args.current:
            net, _, path = item.partition("=")
            files[net] = path
        for net in nets:
            if net not in files:
                raise CheckError(f"no current file given for supply net {net}")
            if not Path(files[net]).is_file():
                raise CheckError(f"{files[net]}: no current file for {net}")
        for net in files:
            if net not in nets:
                raise CheckError(f"{net} is not a supply net of the layout")

        share = LIMIT_SHARE / PEAK_FACTOR
        print(f"limits on the peak current, {share:.2f} x the LEF DC value: "
              + ", ".join(f"{name} {share * value:.3f} mA {'a cut' if kinds[name] == 'CUT' else 'per um'}"
                          for name, value in limits.items()))
        failures = []
        worst_net = None
        for net in nets:
            lines, wire, unplaced, in_pins, pin, by_layer, over = check_net(
                net, files[net], layers, kinds, limits, pitches, shapes, pins, vias)
            for text in unplaced[:5]:
                print(f"FAIL: {net} {text} lies on no {net} shape")
            if unplaced:
                failures.append(f"{net}: {len(unplaced)} segments on no shape of the net")

            # The solver splits a via array wider than its node pitch into single cuts and merges
            # their nodes again, so its lines do not map to cuts one by one: the current is summed
            # over each array and shared by its cuts. The kit gives a cut layer's value per cut, as
            # its design rules do, not per square micron as the LEF reference reads it.
            via = None
            for item in via_list:
                if item["net"] != net or item["current"] == 0.0:
                    continue
                per_cut = item["current"] / item["cuts"]
                allowed = LIMIT_SHARE * limits[item["layer"]] * 1e-3
                ratio = PEAK_FACTOR * per_cut / allowed
                by_layer[item["layer"]] = max(by_layer.get(item["layer"], 0.0), ratio)
                if ratio > 1.0:
                    x0, y0, x1, y1 = item["box"]
                    over.append(f"{net} via {item['layer']} at ({(x0 + x1) / 2:.2f} {(y0 + y1) / 2:.2f}), "
                                f"{per_cut * 1e3:.4f} mA a cut over {item['cuts']} cuts, ratio {ratio:.3f}")
                if via is None or ratio > via["ratio"]:
                    via = dict(item, per_cut=per_cut, allowed=allowed, ratio=ratio)

            print(f"{net}: {lines} segments from {files[net]}")
            if wire:
                x0, y0, x1, y1 = wire["at"]
                print(f"  worst strap {wire['layer']} ({x0:.2f} {y0:.2f})-({x1:.2f} {y1:.2f}), "
                      f"{wire['current'] * 1e3:.4f} mA on {wire['width']:.2f} um, "
                      f"limit {wire['allowed'] * 1e3 / PEAK_FACTOR:.4f} mA, ratio {wire['ratio']:.3f}")
            if pin:
                x0, y0, x1, y1 = pin["at"]
                print(f"  {in_pins} segments inside cell and macro pins, not judged; their worst {pin['layer']} "
                      f"({x0:.2f} {y0:.2f})-({x1:.2f} {y1:.2f}), {pin['current'] * 1e3:.4f} mA on {pin['width']:.2f} um, "
                      f"ratio {pin['ratio']:.3f}")
            if via:
                x0, y0, x1, y1 = via["box"]
                print(f"  worst via {via['layer']} at ({(x0 + x1) / 2:.2f} {(y0 + y1) / 2:.2f}), "
                      f"{via['current'] * 1e3:.4f} mA over {via['cuts']} cuts, {via['per_cut'] * 1e3:.4f} mA a cut, "
                      f"limit {via['allowed'] * 1e3 / PEAK_FACTOR:.4f} mA a cut, ratio {via['ratio']:.3f}")
            print("  worst ratio by layer: " + ", ".join(f"{name} {by_layer[name]:.3f}" for name in layers if name in by_layer))
            failures += over
            for item, kind in ((wire, "strap"), (via, "via")):
                if item is None:
                    continue
                if worst_net is None or item["ratio"] > worst_net[1]:
                    worst_net = (net, item["ratio"], kind, item["layer"])
            if wire is None and via is None:
                failures.append(f"{net}: nothing measured")

        for text in failures[:20]:
            print(f"FAIL: {text}")
        if len(failures) > 20:
            print(f"FAIL: {len(failures) - 20} more")
        if worst_net:
            net, ratio, kind, layer = worst_net
            print(f"EM worst ratio {ratio:.3f} ({net}, {kind} on {layer}), limit 1.0")
        if failures or worst_net is None:
            print(f"EM FAIL: {len(failures)} findings")
            return 1
        print("EM PASS")
        return 0
    except (CheckError, OSError) as error:
        print(f"ERROR: {error}")
        print("EM FAIL: the check could not run")
        return 2


if __name__ == "__main__":
    sys.exit(main())
