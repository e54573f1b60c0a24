#!/usr/bin/env python3
import argparse
import csv
import math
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


class Layout:
    def __init__(self):
        self.nets = []
        self.shapes = defaultdict(Grid)
        self.pins = defaultdict(Grid)
        self.vias = defaultdict(Grid)
        self.via_list = []
        self.present = defaultdict(set)
        self.corner = None
        self.band = None
        self.grid = []

    # The grid halves the TopMetal1 pitch within the band of x of the corner and the TopMetal2
    # pitch within the band of its y, so a point can lie in either band or in both.
    def band_of(self, x, y):
        axes = [axis for axis, near in (("x", abs(x - self.corner[0]) < self.band),
                                        ("y", abs(y - self.corner[1]) < self.band)) if near]
        return f"yes ({' '.join(axes)})" if axes else "no"


def read_shapes(path):
    layout = Layout()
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
                elif kind == "corner":
                    layout.corner = (int(fields[1]) / dbu, int(fields[2]) / dbu)
                elif kind == "band":
                    layout.band = float(fields[1])
                elif kind == "grid":
                    layout.grid = fields[1].split()
                elif kind == "net":
                    layout.nets.append(fields[1])
                elif kind == "shape":
                    box = tuple(int(v) / dbu for v in fields[3:7]) + (fields[7],)
                    layout.shapes[fields[1], fields[2]].add(box, *box[:4])
                    if fields[7] not in ("via", "pin"):
                        layout.present[fields[1]].add((fields[2], fields[7]))
                elif kind == "via":
                    box = [int(v) / dbu for v in fields[3:7]]
                    via = {"net": fields[1], "layer": fields[2], "box": box, "cuts": int(fields[7]), "current": 0.0}
                    layout.via_list.append(via)
                    layout.vias[fields[1], fields[2]].add(via, *box)
                    layout.present[fields[1]].add((fields[2], "array"))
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
    if dbu is None or not layout.nets:
        raise CheckError(f"{path}: no units or no supply nets")
    if layout.corner is None or layout.band is None or not layout.grid:
        raise CheckError(f"{path}: no inner corner, dense band or grid layers")

    for master, ox, oy, (a, b, c, d), connections in instances:
        for mterm, layer, (x0, y0, x1, y1) in masters[master]:
            net = connections.get(mterm)
            if net is None:
                continue
            xs = (a * x0 + b * y0 + ox, a * x1 + b * y1 + ox)
            ys = (c * x0 + d * y0 + oy, c * x1 + d * y1 + oy)
            box = (min(xs) / dbu, min(ys) / dbu, max(xs) / dbu, max(ys) / dbu, "cell pin")
            layout.pins[net, layer].add(box, *box[:4])
    return layout


def holds(box, x, y, slack=0.0):
    return box[0] - slack <= x <= box[2] + slack and box[1] - slack <= y <= box[3] + slack


def narrow_side(box):
    return min(box[2] - box[0], box[3] - box[1])


# A segment is held to the narrow side of the widest grid shape that holds both of its ends,
# else of the narrower of the widest grid shapes at each end. The solver's own width is that of
# a slice of the merged metal, which is not in its file, and the narrow side is never wider
# than the metal across any direction of flow. An end inside a cell or macro pin only is left
# out, and a segment with both ends there is the library's metal and is not judged. On equal
# widths a strap, rail or ring wins over the metal of a via, so that the row names the grid.
def rank(found):
    return found[0], found[1][4] != "via"


def widest(grid, x, y):
    found = [(narrow_side(b), b) for b in grid.near(x, y) if holds(b, x, y)]
    return max(found, key=rank) if found else None


def segment_width(grid, x0, y0, x1, y1):
    both = [(narrow_side(b), b) for b in grid.near(x0, y0) if holds(b, x0, y0) and holds(b, x1, y1)]
    if both:
        return max(both, key=rank)
    ends = [e for e in (widest(grid, x0, y0), widest(grid, x1, y1)) if e is not None]
    return min(ends, key=rank) if ends else None


NAMES = {"via": "via metal", "array": "via array", "pin": "block pin", "tap": "tap trunk"}


def check_net(net, path, tech, layout):
    layers, kinds, limits, pitches = tech
    below = {}
    for i, name in enumerate(layers):
        if kinds[name] == "CUT" and 0 < i < len(layers) - 1:
            below[layers[i - 1], layers[i + 1]] = name
    reach = {name: min(NODE_PITCH_UM, NODE_PITCH_TRACKS * pitches[name]) for name in pitches}

    rows = {}
    worst_pin = None
    lines = 0
    in_pins = 0
    unplaced = []
    over = []
    with open(path, newline="") as f:
        records = csv.reader(f)
        header = next(records, None)
        if header != HEADER:
            raise CheckError(f"{path}: header {header} is not the solver's current file header")
        for number, row in enumerate(records, 2):
            try:
                if len(row) != 7:
                    raise ValueError(f"{len(row)} fields")
                layer0, layer1 = row[0], row[3]
                x0, y0, x1, y1, current = (float(row[i]) for i in (1, 2, 4, 5, 6))
                if not all(math.isfinite(v) for v in (x0, y0, x1, y1, current)):
                    raise ValueError("not a finite number")
                current = abs(current)
            except ValueError as error:
                raise CheckError(f"{path}:{number}: unparsed line ({error}): {','.join(row)}")
            lines += 1

            if layer0 == layer1:
                if kinds.get(layer0) != "ROUTING":
                    raise CheckError(f"{path}:{number}: {layer0} is not a routing layer of the technology LEF")
                if layer0 not in limits:
                    raise CheckError(f"{path}:{number}: {layer0} has no DCCURRENTDENSITY in the technology LEF")
                found = segment_width(layout.shapes[net, layer0], x0, y0, x1, y1)
                pin_only = found is None
                if pin_only:
                    found = segment_width(layout.pins[net, layer0], x0, y0, x1, y1)
                if found is None:
                    unplaced.append(f"{layer0} ({x0:.2f} {y0:.2f})-({x1:.2f} {y1:.2f})")
                    continue
                width, box = found
                allowed = LIMIT_SHARE * limits[layer0] * 1e-3 * width
                item = {"layer": layer0, "kind": box[4], "at": (x0, y0, x1, y1), "x": (x0 + x1) / 2,
                        "y": (y0 + y1) / 2, "current": current, "size": f"{width:.2f} um",
                        "allowed": allowed, "ratio": PEAK_FACTOR * current / allowed}
                if pin_only:
                    in_pins += 1
                    if worst_pin is None or item["ratio"] > worst_pin["ratio"]:
                        worst_pin = item
                    continue
                if item["ratio"] > 1.0:
                    over.append(f"{net} strap {layer0} ({x0:.2f} {y0:.2f})-({x1:.2f} {y1:.2f}), "
                                f"{current * 1e3:.4f} mA on {width:.2f} um of a {NAMES.get(box[4], box[4])}, ratio {item['ratio']:.3f}")
                key = (layer0, box[4])
                if key not in rows or item["ratio"] > rows[key]["ratio"]:
                    rows[key] = item
                continue

            pair = (layer0, layer1) if (layer0, layer1) in below else (layer1, layer0)
            cut = below.get(pair)
            if cut is None:
                raise CheckError(f"{path}:{number}: {layer0} and {layer1} are not joined by one cut layer")
            if cut not in limits:
                raise CheckError(f"{path}:{number}: {cut} has no DCCURRENTDENSITY in the technology LEF")
            slack = max(reach[layer0], reach[layer1])
            found = [v for v in layout.vias[net, cut].around(x0, y0, slack)
                     if holds(v["box"], x0, y0, slack) and holds(v["box"], x1, y1, slack)]
            if not found:
                unplaced.append(f"{cut} ({x0:.2f} {y0:.2f})-({x1:.2f} {y1:.2f})")
                continue
            # Each via the line may stand for takes all of its current.
            for via in found:
                via["current"] += current
                via["lines"] = via.get("lines", 0) + 1

    if lines == 0:
        raise CheckError(f"{path}: no segments")

    # VIA ARRAYS
    # The solver splits a via array wider than its node pitch into single cuts and merges their
    # nodes again, so its lines do not map to cuts one by one: the current is summed over each
    # array and shared by its cuts. The kit gives a cut layer's value per cut, as its design
    # rules do, not per square micron as the LEF reference reads it.
    for via in layout.via_list:
        if via["net"] != net or "lines" not in via:
            continue
        per_cut = via["current"] / via["cuts"]
        allowed = LIMIT_SHARE * limits[via["layer"]] * 1e-3
        ratio = PEAK_FACTOR * per_cut / allowed
        x0, y0, x1, y1 = via["box"]
        item = {"layer": via["layer"], "kind": "array", "x": (x0 + x1) / 2, "y": (y0 + y1) / 2,
                "current": per_cut, "size": f"{via['cuts']} cuts", "allowed": allowed, "ratio": ratio}
        if ratio > 1.0:
            over.append(f"{net} via {via['layer']} at ({item['x']:.2f} {item['y']:.2f}), "
                        f"{per_cut * 1e3:.4f} mA a cut over {via['cuts']} cuts, ratio {ratio:.3f}")
        key = (via["layer"], "array")
        if key not in rows or ratio > rows[key]["ratio"]:
            rows[key] = item

    # LAYERS
    # Every grid layer needs its straps, and every kind of grid shape and via of the net in the
    # layout needs segments in the current file, so that a short file cannot pass.
    absent = []
    unfed = []
    wanted = layout.present[net] | {(name, "strap") for name in layout.grid}
    for name, kind in sorted(wanted, key=lambda k: (layers.index(k[0]) if k[0] in layers else -1, k[1])):
        if (name, kind) not in layout.present[net]:
            absent.append(f"{name} {NAMES.get(kind, kind)}")
        elif (name, kind) not in rows:
            unfed.append(f"{name} {NAMES.get(kind, kind)}")
    missing = []
    if absent:
        missing.append(f"{net}: the layout has no " + ", ".join(absent))
    if unfed:
        missing.append(f"{net}: no segment of the current file on " + ", ".join(unfed))
    return {"lines": lines, "rows": rows, "unplaced": unplaced, "in_pins": in_pins, "pin": worst_pin,
            "over": over, "missing": missing}


def describe(item, layout):
    return (f"{item['layer']} {NAMES.get(item['kind'], item['kind'])}, {item['current'] * 1e3:.4f} mA"
            f"{' a cut' if item['kind'] == 'array' else ''} at ({item['x']:.2f} {item['y']:.2f}), "
            f"dense band {layout.band_of(item['x'], item['y'])}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--shapes", required=True)
    parser.add_argument("--current", action="append", default=[], metavar="NET=FILE")
    args = parser.parse_args()

    try:
        tech = read_tech_lef(args.tech_lef)
        layers, kinds, limits, _ = tech
        layout = read_shapes(args.shapes)
        files = {}
        for item in args.current:
            net, _, path = item.partition("=")
            files[net] = path
        for net in layout.nets:
            if net not in files:
                raise CheckError(f"no current file given for supply net {net}")
            if not Path(files[net]).is_file():
                raise CheckError(f"{files[net]}: no current file for {net}")
        for net in files:
            if net not in layout.nets:
                raise CheckError(f"{net} is not a supply net of the layout")

        share = LIMIT_SHARE / PEAK_FACTOR
        print(f"limits on the peak current, {share:.2f} x the LEF DC value: "
              + ", ".join(f"{name} {share * value:.3f} mA {'a cut' if kinds[name] == 'CUT' else 'per um'}"
                          for name, value in limits.items()))
        cx, cy = layout.corner
        print(f"inner corner of the core at ({cx:.2f} {cy:.2f}), dense band {layout.band:.1f} um either side "
              f"of x = {cx:.2f} (TopMetal1 straps) and of y = {cy:.2f} (TopMetal2 straps)")
        print(f"worst segment of each layer and shape, and worst via array of each cut layer: mA and limit at "
              f"peak current (a cut for via arrays), ratio at {PEAK_FACTOR} x the current")
        failures = []
        gaps = []
        worst = None
        for net in layout.nets:
            result = check_net(net, files[net], tech, layout)
            for text in result["unplaced"][:5]:
                print(f"FAIL: {net} {text} lies on no {net} shape")
            if result["unplaced"]:
                failures.append(f"{net}: {len(result['unplaced'])} segments on no shape of the net")

            # WORST BY LAYER AND SHAPE
            print(f"{net}: {result['lines']} segments from {files[net]}")
            print(f"  {'layer':<10} {'shape':<10} {'ratio':>6} {'mA':>8} {'limit mA':>9} {'size':>9} "
                  f"{'x um':>9} {'y um':>9}  dense band")
            rows = sorted(result["rows"].values(), key=lambda r: (layers.index(r["layer"]), r["kind"]))
            for row in rows:
                print(f"  {row['layer']:<10} {NAMES.get(row['kind'], row['kind']):<10} {row['ratio']:>6.3f} "
                      f"{row['current'] * 1e3:>8.4f} {row['allowed'] * 1e3 / PEAK_FACTOR:>9.4f} {row['size']:>9} "
                      f"{row['x']:>9.2f} {row['y']:>9.2f}  {layout.band_of(row['x'], row['y'])}")
            pin = result["pin"]
            if pin:
                x0, y0, x1, y1 = pin["at"]
                print(f"  {result['in_pins']} segments inside cell and macro pins, not judged; their worst {pin['layer']} "
                      f"({x0:.2f} {y0:.2f})-({x1:.2f} {y1:.2f}), {pin['current'] * 1e3:.4f} mA on {pin['size']}, "
                      f"ratio {pin['ratio']:.3f}")
            failures += result["over"]
            gaps += result["missing"]
            if not rows:
                failures.append(f"{net}: nothing measured")
                continue
            top = max(rows, key=lambda r: r["ratio"])
            print(f"  worst of {net}: ratio {top['ratio']:.3f}, {describe(top, layout)}")
            if worst is None or top["ratio"] > worst[1]["ratio"]:
                worst = (net, top)

        failures += gaps
        for text in failures[:20]:
            print(f"FAIL: {text}")
        if len(failures) > 20:
            print(f"FAIL: {len(failures) - 20} more")
        if worst:
            net, top = worst
            print(f"EM worst net {net}: ratio {top['ratio']:.3f}, {describe(top, layout)}; limit 1.0")
        if failures or worst is None:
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
