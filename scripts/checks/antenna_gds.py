import argparse
import fcntl
import hashlib
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ET
from pathlib import Path

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
METAL_LIMIT = 200.0
VIA_LIMIT = 20.0

# STRICT DECK
# The kit's deck flags a gate's net as protected when a diode lies anywhere on it, even one
# that only a higher metal joins. These edits count a diode (or a driver's diffusion) from
# the first metal that joins it: a layer's ratio is zero once a diode is on the gate's net at
# that layer, and the net-wide flag is never set, so the limits without a diode apply.
EDITS = [
    ("area(d) > 0.16 ? 1 : 0", "0"),
    ("{ var =>", '{ "d" => diode, var =>'),
    ("area(#{var})", "area(d) > 0.16 ? 0 : area(#{var})"),
]


class CheckError(Exception):
    pass


def strict_deck(kit_deck, out):
    text = kit_deck.read_text()
    for old, new in EDITS:
        if text.count(old) != 1:
            raise CheckError(f"{kit_deck}: '{old}' found {text.count(old)} times, not once; the kit's deck has changed")
        text = text.replace(old, new)
    folder = str(kit_deck.parent)
    text, count = re.subn(r"(?m)^ *script_dir = .*$", f"  script_dir = '{folder}'", text)
    if count != 1:
        raise CheckError(f"{kit_deck}: expected one script_dir line, found {count}")
    out.write_text(text)


def run_deck(deck, gds, top, report, log, threads, deadline):
    for name in (report, log):
        if name.exists():
            name.unlink()
    command = ["klayout", "-b", "-r", str(deck), "-rd", f"input={gds}", "-rd", f"topcell={top}",
               "-rd", f"report={report}", "-rd", f"log={log}", "-rd", f"threads={threads}"]
    start = time.time()
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                timeout=max(1, deadline - start))
    except FileNotFoundError:
        raise CheckError("klayout is not on PATH")
    except subprocess.TimeoutExpired:
        raise CheckError(f"the deck did not finish within {deadline - start:.0f} s")
    (log.parent / "klayout.out").write_bytes(result.stdout)
    if result.returncode != 0:
        raise CheckError(f"klayout failed (exit {result.returncode}), output in {log.parent / 'klayout.out'}")
    if not report.is_file():
        raise CheckError(f"klayout wrote no report {report}")
    return time.time() - start


# REPORT
def parse_report(report):
    try:
        root = ET.parse(report).getroot()
    except ET.ParseError as error:
        raise CheckError(f"{report}: {error}")
    names = {c.findtext("name") for c in root.iter("category")}
    wanted = {f"Ant.b_{m}" for m in METALS} | {f"Ant.d_{v}" for v in VIAS} | {"Ant.a", "Ant.c"}
    missing = sorted(wanted - names)
    if missing:
        raise CheckError(f"{report}: rules missing from the report: {', '.join(missing)}")
    items = root.find("items")
    if items is None:
        raise CheckError(f"{report}: no items section")
    markers = []
    for item in items.findall("item"):
        rule = (item.findtext("category") or "").strip("'")
        if not rule:
            raise CheckError(f"{report}: an item without a rule")
        box = None
        figures = {}
        for value in item.iter("value"):
            text = value.text or ""
            shape = re.match(r"(polygon|box): \((.*)\)$", text)
            figure = re.match(r"\[#(\w+)\] float: (\S+)$", text)
            if shape:
                points = [tuple(float(c) for c in p.split(",")) for p in re.split(r"[;]", shape.group(2).replace("(", "").replace(")", ""))]
                xs = [p[0] for p in points]
                ys = [p[1] for p in points]
                box = (min(xs), min(ys), max(xs), max(ys))
            elif figure:
                figures[figure.group(1)] = float(figure.group(2))
            else:
                raise CheckError(f"{report}: unparsed value '{text[:80]}' in {rule}")
        if box is None:
            raise CheckError(f"{report}: {rule} marker without a shape")
        markers.append((rule, box, figures))
    return markers


def rule_ratio(rule, figures):
    if rule.startswith(("Ant.b_", "Ant.d_")):
        layer = rule.split("_", 1)[1]
        order = METALS if rule.startswith("Ant.b_") else VIAS
        prefix = {"Metal": "m", "TopMetal": "tm", "Via": "v", "TopVia": "tv"}
        names = [re.sub(r"^(TopMetal|TopVia|Metal|Via)(\d)$", lambda m: prefix[m.group(1)] + m.group(2), n) for n in order]
        index = order.index(layer)
        keys = [f"{n}_ratio" for n in names[: index + 1]]
        if any(k not in figures for k in keys):
            raise CheckError(f"{rule}: the marker lacks one of {', '.join(keys)}")
        return sum(figures[k] for k in keys)
    return None


# PLACEMENT
# Instance boxes from the DEF and the LEF sizes, to name the cell under each marker.
def read_sizes(lefs):
    sizes = {}
    for lef in lefs:
        macro = None
        for line in Path(lef).read_text(errors="replace").splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
    return sizes


def read_components(def_file, sizes):
    units = None
    boxes = []
    inside = False
    with open(def_file) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[0] == "COMPONENTS":
                inside = True
            elif words[:2] == ["END", "COMPONENTS"]:
                break
            elif inside and words[0] == "-":
                if "PLACED" not in words and "FIXED" not in words:
                    raise CheckError(f"{def_file}: component not placed on one line: {line.strip()[:80]}")
                name, master = words[1], words[2]
                at = words.index("PLACED") if "PLACED" in words else words.index("FIXED")
                x, y, orient = float(words[at + 2]), float(words[at + 3]), words[at + 5]
                if master not in sizes or units is None:
                    raise CheckError(f"{def_file}: no size for {master} ({name})")
                w, h = sizes[master]
                if orient in ("E", "W", "FE", "FW"):
                    w, h = h, w
                boxes.append((x / units, y / units, x / units + w, y / units + h, name, master))
    if not boxes:
        raise CheckError(f"{def_file}: no placed components")
    return boxes


def cell_at(boxes, box):
    cx, cy = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
    for x0, y0, x1, y1, name, master in boxes:
        if x0 <= cx <= x1 and y0 <= cy <= y1:
            return f"{name} ({master})"
    return "no cell"


def main():
    parser = argparse.ArgumentParser(description="Antenna ratios on the GDS, macros included, with diodes counted from the metal that joins them")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--def", dest="def_file", help="placed DEF, to name the cell under each marker")
    parser.add_argument("--lef", action="append", default=[], help="LEF files with the sizes of the DEF's masters")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=5400.0)
    parser.add_argument("--expect-fail", help="pass only if the check fails with a line matching this")
    args = parser.parse_args()

    build = Path(args.build)
    build.mkdir(parents=True, exist_ok=True)
    lines = []
    failed = True
    try:
        if not os.environ.get("PDK_ROOT"):
            raise CheckError("PDK_ROOT is not set")
        kit_deck = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc"
        if not kit_deck.is_file():
            raise CheckError(f"no kit deck {kit_deck}")
        if not Path(args.gds).is_file():
            raise CheckError(f"no GDS {args.gds}")
        deck = build / "antenna_strict.drc"
        strict_deck(kit_deck, deck)

        # The deck's run is kept for byte-identical inputs, since it takes over half an hour on
        # the block; its report is read and judged again every time.
        digest = hashlib.sha256(deck.read_bytes() + args.top.encode())
        with open(args.gds, "rb") as stream:
            for chunk in iter(lambda: stream.read(1 << 24), b""):
                digest.update(chunk)
        key = build / "antenna.key"
        report = build / "antenna.lyrdb"
        lock = open(build / "antenna.lock", "w")
        fcntl.flock(lock, fcntl.LOCK_EX)
        if key.is_file() and report.is_file() and key.read_text().strip() == digest.hexdigest():
            lines.append(f"NOTE: deck run of {time.ctime(report.stat().st_mtime)} reused, GDS and deck unchanged")
            seconds = None
        else:
            if key.exists():
                key.unlink()
            seconds = run_deck(deck, Path(args.gds).resolve(), args.top, report,
                               build / "antenna_deck.log", args.threads, time.time() + args.timeout)
            key.write_text(digest.hexdigest() + "\n")
        markers = parse_report(report)
        boxes = read_components(args.def_file, read_sizes(args.lef)) if args.def_file else None

        # one line a gate: its worst rule, the first layer that reaches it
        gates = {}
        for rule, box, figures in markers:
            ratio = rule_ratio(rule, figures)
            key = (box, rule.split("_")[0])
            if key not in gates or (ratio is not None and ratio > gates[key][1] + 1e-9):
                gates[key] = (rule, ratio)
        over = 0
        for (box, _), (rule, ratio) in sorted(gates.items(), key=lambda e: -(e[1][1] or 1e9)):
            where = f"gate at ({(box[0] + box[2]) / 2:.2f}, {(box[1] + box[3]) / 2:.2f})"
            if boxes is not None:
                where += f" in {cell_at(boxes, box)}"
            over += 1
            shown = f"{ratio:.0f}" if ratio is not None else "over its limit"
            limit = f" against {METAL_LIMIT if rule.startswith('Ant.b_') else VIA_LIMIT:.0f}" if ratio is not None else ""
            lines.append(f"FAIL: {rule} {shown}{limit}, {where}")
        deck_time = "deck run reused" if seconds is None else f"deck {seconds:.0f} s"
        summary = f"{len(markers)} markers on {len(gates)} gates, {deck_time}"
        if over:
            lines.append(f"ANTENNA FAIL: {summary}")
        else:
            failed = False
            lines.append(f"ANTENNA PASS: {summary}")
    except (CheckError, OSError, ValueError) as error:
        lines.append(f"ERROR: {error}")
        lines.append("ANTENNA FAIL: the check did not complete")

    print("\n".join(lines))
    (build / "antenna.txt").write_text("\n".join(lines) + "\n")
    if args.expect_fail:
        if not failed:
            print("NOT caught: the check passed on its bad input")
            return 1
        if not any(re.search(args.expect_fail, line) for line in lines):
            print(f"the check failed, but no line matches /{args.expect_fail}/")
            return 1
        print("caught")
        return 0
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
