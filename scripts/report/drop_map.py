import argparse
import csv
import math
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
STOPS = [(0.0, (68, 1, 84)), (0.25, (59, 82, 139)), (0.5, (33, 145, 140)),
         (0.75, (94, 201, 98)), (1.0, (253, 231, 37))]
NO_PINS = (200, 200, 200)
OUTSIDE = (255, 255, 255)
LEVELS = 16   # colour steps over the scale, which also keeps the PNG small


class MapError(Exception):
    pass


def read_die(path):
    text = Path(path).read_text(errors="replace")[:20000]
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
    area = re.search(r"DIEAREA\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);", text)
    if not units or not area:
        raise MapError(f"{path}: no UNITS or DIEAREA in its header")
    scale = float(units.group(1))
    points = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", area.group(1))]
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    if len(points) < 4:
        raise MapError(f"{path}: DIEAREA has {len(points)} points")
    return points


def inside(points, x, y):
    hit = False
    for (ax, ay), (bx, by) in zip(points, points[1:] + points[:1]):
        if (ay > y) != (by > y) and x < ax + (y - ay) * (bx - ax) / (by - ay):
            hit = not hit
    return hit


# The solver's log gives the rail's own supply, 0 V on a ground rail. It prints three digits,
# which hold the kit's 1.2 V exactly; a supply with more digits would shift every drop.
def read_supply(path):
    if not Path(path).is_file():
        raise MapError(f"{path}: no solver log for the supply voltage")
    text = Path(path).read_text()
    found = re.search(r"^Supply voltage\s*:\s*(\S+)\s*V", text, re.MULTILINE)
    worst = re.search(r"^Worstcase IR drop\s*:\s*(\S+)\s*V", text, re.MULTILINE)
    if not found:
        raise MapError(f"{path}: no supply voltage line")
    return float(found.group(1)), float(worst.group(1)) if worst else None


def read_drops(path, supply):
    if not Path(path).is_file():
        raise MapError(f"{path}: no voltage file")
    drops = []
    with open(path, newline="") as f:
        records = csv.reader(f)
        header = next(records, None)
        if header is None:
            raise MapError(f"{path}: empty file")
        if header != HEADER:
            raise MapError(f"{path}: header {header} is not the solver's voltage file header")
        for number, row in enumerate(records, 2):
            try:
                if len(row) != 6:
                    raise ValueError(f"{len(row)} fields")
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
                if not all(math.isfinite(v) for v in (x, y, volts)):
                    raise ValueError("not a finite number")
            except ValueError as error:
                raise MapError(f"{path}:{number}: unparsed line ({error}): {','.join(row)}")
            drops.append((x, y, abs(volts - supply) * 1e3))
    if not drops:
        raise MapError(f"{path}: no pins")
    return drops


def nice_step(span):
    raw = span / 5 if span > 0 else 0.1
    power = 10 ** math.floor(math.log10(raw))
    return next(m * power for m in (1, 2, 2.5, 5, 10) if m * power >= raw)


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    for (f0, c0), (f1, c1) in zip(STOPS, STOPS[1:]):
        if fraction <= f1:
            t = (fraction - f0) / (f1 - f0)
            return tuple(round(a + t * (b - a)) for a, b in zip(c0, c1))
    return STOPS[-1][1]


def rgb_image(columns, rows, trans, pixels):
    channels = [[p[i] for p in pixels] for i in range(3)]
    image = lay.Image(columns, rows, trans, *channels)
    image.min_value = 0
    image.max_value = 255
    image.z_position = -1
    return image


def decimals(step):
    places = 0
    while abs(step * 10 ** places - round(step * 10 ** places)) > 1e-9:
        places += 1
    return places


def draw(rail, drops, points, width_px, out):
    x0 = min(p[0] for p in points)
    y0 = min(p[1] for p in points)
    die_w = max(p[0] for p in points) - x0
    die_h = max(p[1] for p in points) - y0

    # PICTURE FRAME
    # One square bin per screen pixel over the die, the scale to the east, the title above.
    frame = db.DBox(x0 - 0.02 * die_w, y0 - 0.03 * die_h, x0 + 1.20 * die_w, y0 + 1.15 * die_h)
    bin_um = frame.width() / width_px
    height_px = round(frame.height() / bin_um)
    columns = math.ceil(die_w / bin_um)
    rows = math.ceil(die_h / bin_um)

    # WORST DROP PER BIN
    worst = [None] * (columns * rows)
    outside = 0
    for x, y, drop in drops:
        i = int((x - x0) / bin_um)
        j = int((y - y0) / bin_um)
        if not (0 <= i < columns and 0 <= j < rows):
            outside += 1
            continue
        k = j * columns + i
        if worst[k] is None or drop > worst[k]:
            worst[k] = drop
    if outside:
        raise MapError(f"{outside} pins lie outside the die")

    low = min(d[2] for d in drops)
    top = max(drops, key=lambda d: d[2])
    step = nice_step(top[2] - low)
    scale_lo = math.floor(low / step) * step
    scale_hi = max(math.ceil(top[2] / step) * step, scale_lo + step)

    def shade(value):
        level = min(int((value - scale_lo) / (scale_hi - scale_lo) * LEVELS), LEVELS - 1)
        return colour((level + 0.5) / LEVELS)

    # A rail's pins are two rows apart, so a bin between them borrows from its neighbours.
    pixels = []
    for j in range(rows):
        for i in range(columns):
            value = worst[j * columns + i]
            if value is None:
                near = [worst[b * columns + a] for b in range(max(0, j - 1), min(rows, j + 2))
                        for a in range(max(0, i - 1), min(columns, i + 2))]
                value = max((v for v in near if v is not None), default=None)
            if value is not None:
                pixels.append(shade(value))
            elif inside(points, x0 + (i + 0.5) * bin_um, y0 + (j + 0.5) * bin_um):
                pixels.append(NO_PINS)
            else:
                pixels.append(OUTSIDE)

    # SCALE
    steps = 4 * LEVELS
    bar_px = die_h / steps
    bar_columns = max(1, round(0.04 * die_w / bar_px))
    bar = db.DBox(x0 + 1.04 * die_w, y0, x0 + 1.04 * die_w + bar_columns * bar_px, y0 + die_h)
    ramp = []
    for j in range(steps):
        ramp += [shade(scale_lo + (j + 0.5) / steps * (scale_hi - scale_lo))] * bar_columns

    # OUTLINE, MARK AND LABELS
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("drop_map")
    lines = cell.shapes(layout.layer(1, 0))
    texts = cell.shapes(layout.layer(2, 0))
    lines.insert(db.DPolygon([db.DPoint(x, y) for x, y in points]))
    mark = 0.012 * die_w
    lines.insert(db.DBox(top[0] - mark, top[1] - mark, top[0] + mark, top[1] + mark))
    lines.insert(bar)
    for n in range(round((scale_hi - scale_lo) / step) + 1):
        value = scale_lo + n * step
        y = bar.bottom + n * step / (scale_hi - scale_lo) * bar.height()
        label = db.DText(f"{value:.{decimals(step)}f}", db.DTrans(db.DVector(bar.right + 0.012 * die_w, y)))
        label.valign = db.VAlign.VAlignCenter
        texts.insert(label)
    texts.insert(db.DText("mV", db.DTrans(db.DVector(bar.left, bar.top + 0.035 * die_h))))
    texts.insert(db.DText(f"{rail} static drop, worst {top[2]:.2f} mV at ({top[0]:.0f}, {top[1]:.0f}) um (box)",
                          db.DTrans(db.DVector(x0, y0 + 1.095 * die_h))))
    texts.insert(db.DText("grey: no cell pins (macros and halos)", db.DTrans(db.DVector(x0, y0 + 1.035 * die_h))))

    # PICTURE
    view = lay.LayoutView()
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell = view.cellview(index).layout().top_cell()
    for number in (1, 2):
        props = lay.LayerPropertiesNode()
        props.source = f"{number}/0"
        props.frame_color = 0x000000
        props.fill_color = 0x000000
        props.dither_pattern = 1
        view.insert_layer(view.end_layers(), props)
    view.insert_image(rgb_image(columns, rows, db.DCplxTrans(bin_um, 0, False, x0, y0), pixels))
    view.insert_image(rgb_image(bar_columns, steps,
                                db.DCplxTrans(bar_px, 0, False, bar.left, bar.bottom), ramp))
    view.max_hier()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.set_config("text-color", "#000000")
    view.zoom_box(frame)
    out.parent.mkdir(parents=True, exist_ok=True)
    view.save_image(str(out), width_px, height_px)
    if not out.is_file() or out.stat().st_size == 0:
        raise MapError(f"{out}: no picture written")
    return low, top


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="DEF with the die outline")
    parser.add_argument("--out", required=True, help="folder for RAIL_drop.png")
    parser.add_argument("--width", type=int, default=600, help="picture width in pixels")
    parser.add_argument("voltage", nargs="+", help="RAIL.voltage.csv of the solver, with RAIL.log beside it")
    args = parser.parse_args()

    try:
        points = read_die(args.def_path)
        for path in map(Path, args.voltage):
            if not path.name.endswith(".voltage.csv"):
                raise MapError(f"{path}: not a RAIL.voltage.csv file")
            rail = path.name[:-len(".voltage.csv")]
            out = Path(args.out) / f"{rail}_drop.png"
            out.unlink(missing_ok=True)
            supply, solver_worst = read_supply(path.with_name(f"{rail}.log"))
            drops = read_drops(path, supply)
            low, top = draw(rail, drops, points, args.width, out)
            solver = f", solver's worst {solver_worst * 1e3:.2f} mV" if solver_worst is not None else ""
            print(f"{rail}: {len(drops)} pins, supply {supply:.3f} V, drop {low:.2f} to {top[2]:.2f} mV, "
                  f"worst at ({top[0]:.2f} {top[1]:.2f}){solver}")
            print(f"  wrote {out} ({out.stat().st_size / 1024:.0f} kB)")
    except (MapError, OSError) as error:
        print(f"ERROR: {error}")
        print("DROP MAP FAIL")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
