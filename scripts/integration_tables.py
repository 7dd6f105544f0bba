import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

import openroad

EDGES = ("west", "east", "north", "south")
SUPPLY = ("POWER", "GROUND")
BUS_BIT = re.compile(r"(.+)\[(\d+)\]$")
SCRIPT = "scripts/integration_tables.py"


class TableError(Exception):
    pass


def open_block(path):
    if not Path(path).is_file():
        raise TableError(f"database {path} is missing")
    # read through openroad.Design, which raises on a damaged file where odb.read_db aborts the process
    tech = openroad.Tech()
    design = openroad.Design(tech)
    try:
        design.readDb(str(path))
    except RuntimeError as error:
        raise TableError(f"database {path} is unreadable ({error})")
    if design.getBlock() is None:
        raise TableError(f"database {path} holds no design")
    return tech, design, design.getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def number(value):
    return f"{value:.2f}"


def point(block, x, y):
    return f"({number(microns(block, x))}, {number(microns(block, y))})"


def edges_of(die, box):
    touched = []
    if box.xMin() <= die.xMin():
        touched.append("west")
    if box.xMax() >= die.xMax():
        touched.append("east")
    if box.yMax() >= die.yMax():
        touched.append("north")
    if box.yMin() <= die.yMin():
        touched.append("south")
    return touched


def along(edge, box):
    # centre along the edge and size along it, in database units
    if edge in ("west", "east"):
        return (box.yMin() + box.yMax()) / 2, box.yMax() - box.yMin()
    return (box.xMin() + box.xMax()) / 2, box.xMax() - box.xMin()


def shapes_of(term):
    shapes = [(box.getTechLayer().getName(), box) for pin in term.getBPins() for box in pin.getBoxes()]
    if not shapes:
        raise TableError(f"pin {term.getName()} has no shape")
    return shapes


def smallest_pitch(block, positions):
    distinct = sorted(set(positions))
    if len(distinct) < 2:
        return "n/a"
    return number(microns(block, min(high - low for low, high in zip(distinct, distinct[1:]))))


def bit_ranges(bits):
    bits = sorted(set(bits), reverse=True)
    ranges = []
    high = low = bits[0]
    for bit in bits[1:]:
        if bit == low - 1:
            low = bit
            continue
        ranges.append((high, low))
        high = low = bit
    ranges.append((high, low))
    return ",".join(f"{high}:{low}" if high != low else f"{high}" for high, low in ranges)


def write_table(out, headers, rows):
    out += [".. list-table::", "   :header-rows: 1", ""]
    for row in [headers] + rows:
        out.append(f"   * - {row[0]}")
        out += [f"     - {cell}" for cell in row[1:]]
    out.append("")


def heading(out, text):
    out += [text, "~" * len(text), ""]


def signal_rows(block):
    die = block.getDieArea()
    groups = defaultdict(list)
    for term in block.getBTerms():
        if term.getSigType() in SUPPLY:
            continue
        shapes = shapes_of(term)
        edges = set()
        for layer, box in shapes:
            touched = edges_of(die, box)
            if not touched:
                raise TableError(f"pin {term.getName()} on {layer} at {point(block, box.xMin(), box.yMin())} "
                                 f"is not on an edge of {block.getName()}")
            edges.update(touched)
        if len(edges) != 1:
            raise TableError(f"pin {term.getName()} touches the {' and '.join(sorted(edges))} edges of {block.getName()}")
        edge = edges.pop()
        bit = BUS_BIT.match(term.getName())
        name = bit[1] if bit else term.getName()
        index = int(bit[2]) if bit else None
        positions = [along(edge, box)[0] for _, box in shapes]
        groups[(edge, name, term.getIoType().lower())].append(
            (index, sum(positions) / len(positions), {layer for layer, _ in shapes}))

    rows = []
    for (edge, name, direction), pins in groups.items():
        bits = [index for index, _, _ in pins if index is not None]
        label = f"{name}[{bit_ranges(bits)}]" if bits else name
        positions = [position for _, position, _ in pins]
        layers = sorted(set().union(*(layers for _, _, layers in pins)))
        rows.append((EDGES.index(edge), microns(block, min(positions)), label,
                     [edge, f"``{label}``", direction, str(len(pins)), ", ".join(layers), smallest_pitch(block, positions),
                      number(microns(block, min(positions))), number(microns(block, max(positions)))]))
    return [row for *_, row in sorted(rows, key=lambda row: row[:3])]


def supply_rows(block):
    die = block.getDieArea()
    groups = defaultdict(list)
    for term in block.getBTerms():
        if term.getSigType() not in SUPPLY:
            continue
        for layer, box in shapes_of(term):
            touched = edges_of(die, box)
            if not touched:
                raise TableError(f"supply pin {term.getName()} on {layer} at {point(block, box.xMin(), box.yMin())} "
                                 f"is not on an edge of {block.getName()}")
            for edge in touched:
                groups[(term.getName(), edge, layer)].append(along(edge, box))

    rows = []
    for (name, edge, layer), shapes in groups.items():
        positions = sorted({position for position, _ in shapes})
        widths = sorted({width for _, width in shapes})
        rows.append((name, EDGES.index(edge), layer,
                     [f"``{name}``", edge, layer, str(len(positions)),
                      ", ".join(number(microns(block, width)) for width in widths), smallest_pitch(block, positions),
                      number(microns(block, positions[0])), number(microns(block, positions[-1]))]))
    if not rows:
        raise TableError(f"{block.getName()} has no supply pins")
    return [row for *_, row in sorted(rows, key=lambda row: row[:3])]


def outline_row(block):
    die = block.getDieArea()
    core = block.getCoreArea()
    return [f"``{block.getName()}``",
            f"{number(microns(block, die.dx()))} x {number(microns(block, die.dy()))}",
            f"{point(block, die.xMin(), die.yMin())} to {point(block, die.xMax(), die.yMax())}",
            f"{point(block, core.xMin(), core.yMin())} to {point(block, core.xMax(), core.yMax())}",
            point(block, 0, 0)]


def macro_rows(block, first_master):
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    macros.sort(key=lambda inst: (inst.getMaster().getName() != first_master, inst.getName()))
    rows = []
    for inst in macros:
        box = inst.getBBox()
        rows.append([f"``{inst.getName()}``", f"``{inst.getMaster().getName()}``",
                     point(block, box.xMin(), box.yMin()), inst.getOrient()])
    return rows


def describe(path, partition_name=None):
    # keep tech and design referenced while the block is in use, or the block is freed under it. each read also
    # replaces the database of the previous one, so a level is turned into rows before the next is read.
    tech, design, block = open_block(path)
    return {"path": path, "name": block.getName(), "outline": outline_row(block),
            "macros": macro_rows(block, partition_name or block.getName()),
            "pins": signal_rows(block), "supply": supply_rows(block)}


def tables(top, partition):
    out = [f".. generated by {SCRIPT} from {top['path']} and {partition['path']}", ""]
    pin_headers = ["Edge", "Pins", "Direction", "Count", "Layer", "Pitch (um)", "From (um)", "To (um)"]
    supply_headers = ["Net", "Edge", "Layer", "Straps", "Width (um)", "Pitch (um)", "From (um)", "To (um)"]
    macro_headers = ["Instance", "Master", "Location (um)", "Orientation"]

    heading(out, "Outline and origin")
    out += ["Both levels have their origin at the lower-left corner of the die.",
            "Boxes are given by their lower-left and upper-right corners.", ""]
    write_table(out, ["Design", "Size (um)", "Die (um)", "Core (um)", "Origin (um)"], [top["outline"], partition["outline"]])
    out += [f"The partitions and SRAMs of ``{top['name']}`` are placed as follows.",
            "The location is the lower-left corner of the placed instance in the frame of the top.", ""]
    write_table(out, macro_headers, top["macros"])
    out += [f"The SRAMs of ``{partition['name']}`` are placed as follows, in the frame of the partition.", ""]
    write_table(out, macro_headers, partition["macros"])

    heading(out, f"Pins of {top['name']}")
    out += ["A bus is given in one row for each edge that it reaches.",
            "Positions are pin centres along the edge, measured from the west end of the north and south edges",
            "and from the south end of the west and east edges.",
            "The pitch is the smallest distance between the centres of two pins of the same row.", ""]
    write_table(out, pin_headers, top["pins"])
    out += ["A supply strap that reaches two edges is counted on both.", ""]
    write_table(out, supply_headers, top["supply"])

    heading(out, f"Pins of {partition['name']}")
    out += ["The positions are in the frame of the partition, before the orientation of its instance is applied.", ""]
    write_table(out, pin_headers, partition["pins"])
    write_table(out, supply_headers, partition["supply"])
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description="pin and outline tables of the integration notes, run under openroad -python")
    parser.add_argument("--top", required=True, help="the top's routed database")
    parser.add_argument("--partition", required=True, help="the partition's routed database")
    parser.add_argument("--out", required=True, help="the reStructuredText fragment to write")
    arguments = parser.parse_args()

    try:
        partition = describe(arguments.partition)
        top = describe(arguments.top, partition["name"])
        text = tables(top, partition)
    except TableError as error:
        print(f"FAIL integration tables: {error}")
        sys.exit(1)

    # write only a complete fragment, so a failed run leaves the old one in place
    Path(arguments.out).write_text(text)
    print(f"PASS integration tables: {arguments.out} from {arguments.top} and {arguments.partition}")


main()
