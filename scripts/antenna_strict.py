#!/usr/bin/env python3
"""Antenna check of a whole GDS, with the metal inside hardened blocks.

The kit's antenna deck counts a gate as protected as soon as any diffusion
joins its net on some layer, and OpenROAD's check_antennas sees a block only
through its abstract. This check runs a copy of the kit's deck, made at run
time in the output folder, in which a diffusion (a diode, or a driver's drain)
counts only from the metal that joins it: at each layer, the layer's area
counts towards a gate's cumulative ratio unless the net as joined up to that
layer holds diffusion. Every marker of that copy is a violation. Markers in
the top cell are named by the instance that holds the gate, from the DEF.

The copy is the kit's antenna.drc with three edits, each of which must match,
or the check cannot run: the diode flag is held at 0, so every gate is judged
against the limit without a diode, and each layer's ratio is 0 where the net
up to that layer has more than 0.16 um2 of diffusion.
"""
import argparse
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path


class CheckError(Exception):
    pass


# (pattern, replacement, expected number of matches)
EDITS = [
    (r"area\(d\) > 0\.16 \? 1 : 0", "0", 1),
    (r"\{ var =>", '{ "d" => diode, var =>', 1),
    (r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : \g<0>", 1),
]
SCRIPT_DIR = re.compile(r"^ *script_dir = .*$", re.M)

# the cumulative figure that each category is judged on
STEPS = {
    "Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
    "Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
    "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2",
}
CATEGORY = re.compile(r"Ant\.([a-i])(?:_(\w+))?$")
POLYGON = re.compile(r"polygon: \(([-\d.,;]+)\)$")
FIGURE = re.compile(r"\[#(\w+)\] float: ([-\d.e+]+)$")
LIMIT = re.compile(r"= (\d+(?:\.\d+)?)\.?$")


def kit_deck():
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise CheckError("PDK_ROOT is not set")
    decks = Path(root) / "ihp-sg13g2" / "libs.tech" / "klayout" / "tech" / "drc" / "rule_decks"
    deck = decks / "antenna.drc"
    if not deck.is_file():
        raise CheckError(f"the kit's deck {deck} is missing")
    return deck


def strict_deck(deck, out):
    text = deck.read_text()
    for pattern, replacement, expected in EDITS:
        text, count = re.subn(pattern, replacement, text)
        if count != expected:
            raise CheckError(f"the kit's deck has {count} matches of {pattern!r}, expected {expected}")
    text, count = SCRIPT_DIR.subn(f"  script_dir = '{deck.parent}'", text)
    if count != 1:
        raise CheckError(f"the kit's deck has {count} script_dir lines, expected 1")
    path = out / "strict_antenna.drc"
    path.write_text(text)
    return path


def run_deck(deck, gds, top, out, threads, timeout):
    report = out / "antenna.lyrdb"
    report.unlink(missing_ok=True)
    command = ["klayout", "-b", "-r", str(deck), "-rd", f"input={gds}", "-rd", f"topcell={top}",
               "-rd", f"report={report}", "-rd", f"threads={threads}", "-rd", f"log={out / 'deck.log'}"]
    start = time.monotonic()
    with open(out / "klayout.log", "w") as log:
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            raise CheckError(f"klayout passed its time-out of {timeout} s, see {out / 'klayout.log'}")
    seconds = time.monotonic() - start
    if status != 0:
        raise CheckError(f"klayout stopped with status {status}, see {out / 'klayout.log'}")
    if not report.is_file():
        raise CheckError(f"klayout wrote no report {report}")
    if "Executing rule Ant.i" not in (out / "klayout.log").read_text():
        raise CheckError(f"the deck did not reach its last rule, see {out / 'klayout.log'}")
    return report, seconds


def read_report(path):
    """Markers as (category, cell, polygon points, figures), and each category's limit."""
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        raise CheckError(f"{path} is not readable: {error}")
    limits = {}
    for category in root.iter("category"):
        name = category.findtext("name")
        found = LIMIT.search(category.findtext("description") or "")
        if name and found:
            limits[name] = float(found[1])
    markers = []
    items = root.find("items")
    if items is None:
        raise CheckError(f"{path} has no items section")
    for item in items.findall("item"):
        category = (item.findtext("category") or "").strip("'")
        if not CATEGORY.match(category):
            raise CheckError(f"unknown category {category!r} in {path}")
        cell = item.findtext("cell") or ""
        points = None
        figures = {}
        for value in item.iter("value"):
            text = (value.text or "").strip()
            if POLYGON.match(text):
                points = [tuple(float(v) for v in pair.split(",")) for pair in POLYGON.match(text)[1].split(";")]
            elif FIGURE.match(text):
                figures[FIGURE.match(text)[1]] = float(FIGURE.match(text)[2])
            else:
                raise CheckError(f"unparsed value {text!r} in {path}")
        if points is None:
            raise CheckError(f"a marker of {category} in {path} has no polygon")
        markers.append((category, cell, points, figures))
    return markers, limits


def read_sizes(lefs):
    sizes = {}
    for lef in lefs:
        name = None
        for line in Path(lef).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif len(words) >= 4 and words[0] == "SIZE" and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_components(def_path, sizes):
    text = Path(def_path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not section:
        raise CheckError(f"{def_path} has no units or components")
    scale = float(units[1])
    boxes = []
    for entry in section[1].split(";"):
        found = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                          entry, re.S)
        if not found:
            continue
        name, master, x, y, orient = found.groups()
        if master not in sizes:
            raise CheckError(f"no size for {master} of {name}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(x) / scale, int(y) / scale
        boxes.append((name.replace("\\", ""), master, x, y, x + width, y + height))
    if not boxes:
        raise CheckError(f"{def_path} has no placed components")
    return boxes


def holder(boxes, x, y):
    found = [box for box in boxes if box[2] <= x <= box[4] and box[3] <= y <= box[5]]
    found.sort(key=lambda box: (box[4] - box[2]) * (box[5] - box[3]))
    return f"{found[0][0]} ({found[0][1]})" if found else "no instance"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="def_path", help="the layout's DEF, to name the instances")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF files with the sizes of the DEF's masters")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=7200)
    args = parser.parse_args()

    # the deck reads its paths from its own folder
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    print(f"strict antenna check of {args.gds} ({args.top})")
    try:
        if not Path(args.gds).is_file():
            raise CheckError(f"{args.gds} is missing")
        deck = strict_deck(kit_deck(), out)
        report, seconds = run_deck(deck, Path(args.gds).resolve(), args.top, out, args.threads, args.timeout)
        markers, limits = read_report(report)
        boxes = read_components(args.def_path, read_sizes(args.lef)) if args.def_path else None
    except CheckError as error:
        print(f"FAIL could not run: {error}")
        sys.exit(2)

    # one line for each gate: its worst cumulative ratio and the first layer
    # at which it breaks the limit
    gates = {}
    for category, cell, points, figures in markers:
        kind, layer = CATEGORY.match(category).groups()
        key = (cell, tuple(points))
        ratio = figures.get(STEPS.get(layer, ""), None)
        entry = gates.setdefault(key, {"categories": [], "worst": None, "first": None})
        entry["categories"].append(category)
        if ratio is not None and (entry["worst"] is None or ratio > entry["worst"][0]):
            entry["worst"] = (ratio, layer, limits.get(category))
        if entry["first"] is None:
            entry["first"] = category
    lines = []
    for (cell, points), entry in gates.items():
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        where = f"in {cell} at ({x:.2f}, {y:.2f})"
        if boxes is not None and cell == args.top:
            where += f", gate of {holder(boxes, x, y)}"
        if entry["worst"]:
            ratio, layer, limit = entry["worst"]
            figure = f"ratio {ratio:.1f} at {layer}" + (f", against {limit:g}" if limit is not None else "")
        else:
            figure = ", ".join(sorted(set(entry["categories"])))
        lines.append((entry["worst"][0] if entry["worst"] else 0.0, f"{figure}, first broken at {entry['first']}, {where}"))
    lines.sort(reverse=True)
    with open(out / "violations.txt", "w") as file:
        for ratio, line in lines:
            file.write(line + "\n")
    for ratio, line in lines[:50]:
        print(f"violation: {line}")
    if len(lines) > 50:
        print(f"note {len(lines) - 50} more in {out / 'violations.txt'}")
    print(f"{len(markers)} markers on {len(gates)} gates, deck {seconds:.0f} s")
    if gates:
        print(f"strict antenna {args.top}: FAIL")
        sys.exit(1)
    print(f"strict antenna {args.top}: PASS")


if __name__ == "__main__":
    main()
