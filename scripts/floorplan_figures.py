import argparse
import re
import sys
from pathlib import Path

import odb

# targets of the specification
UTILIZATION_PCT = 52.0
UTILIZATION_TOLERANCE_PCT = 1.0
CHANNEL_UM = 30.0
PARTITION = "sdl_detector"

# cells that are not counted in utilization
NOT_COUNTED = re.compile(r"sg13g2_(fill|decap)_")


class CheckError(Exception):
    pass


def open_block(path):
    if not Path(path).is_file():
        raise CheckError(f"database {path} is missing")
    database = odb.dbDatabase.create()
    if odb.read_db(database, str(path)) is None or database.getChip() is None:
        raise CheckError(f"{path} holds no design")
    return database.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def utilization(block):
    core = block.getCoreArea()
    core_area = microns(block, core.dx()) * microns(block, core.dy())
    if core_area <= 0:
        raise CheckError(f"{block.getName()} has no core area")
    cells = macros = 0.0
    counted = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() == "CORE_SPACER" or NOT_COUNTED.match(master.getName()):
            continue
        if not inst.isPlaced():
            raise CheckError(f"{inst.getName()} is not placed")
        area = microns(block, master.getWidth()) * microns(block, master.getHeight())
        if master.isBlock():
            macros += area
        else:
            cells += area
            counted += 1
    return counted, cells, macros, core_area


def box(inst):
    shape = inst.getBBox()
    return odb.Rect(shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


def gap(one, other):
    # free distance between two boxes along x and along y, negative where they overlap
    across = max(other.xMin() - one.xMax(), one.xMin() - other.xMax())
    along = max(other.yMin() - one.yMax(), one.yMin() - other.yMax())
    return across, along


def channels(block):
    partitions = [inst for inst in block.getInsts() if inst.getMaster().getName() == PARTITION]
    if len(partitions) < 2:
        raise CheckError(f"{block.getName()} holds {len(partitions)} instances of {PARTITION}")
    others = [box(inst) for inst in block.getInsts()
              if inst.getMaster().isBlock() and inst.getMaster().getName() != PARTITION]
    found = []
    for index, one in enumerate(partitions):
        for other in partitions[index + 1:]:
            first = box(one)
            second = box(other)
            across, along = gap(first, second)
            if across >= 0 and along < 0:
                low = odb.Rect(min(first.xMax(), second.xMax()), max(first.yMin(), second.yMin()),
                               max(first.xMin(), second.xMin()), min(first.yMax(), second.yMax()))
                width = across
                kind = "vertical"
            elif along >= 0 and across < 0:
                low = odb.Rect(max(first.xMin(), second.xMin()), min(first.yMax(), second.yMax()),
                               min(first.xMax(), second.xMax()), max(first.yMin(), second.yMin()))
                width = along
                kind = "horizontal"
            else:
                continue
            # a channel that holds a macro is no plain channel
            plain = not any(shape.xMin() < low.xMax() and low.xMin() < shape.xMax() and
                            shape.yMin() < low.yMax() and low.yMin() < shape.yMax() for shape in others)
            names = sorted([one.getName(), other.getName()])
            found.append((names, kind, microns(block, width), plain))
    if not any(plain for *_, plain in found):
        raise CheckError("no plain channel lies between the partitions")
    return found


def main():
    parser = argparse.ArgumentParser(description="partition utilization and channel widths, run under openroad -python")
    parser.add_argument("--partition", required=True, help="the partition's database")
    parser.add_argument("--top", required=True, help="the top's database")
    parser.add_argument("--utilization", type=float, default=UTILIZATION_PCT)
    parser.add_argument("--channel", type=float, default=CHANNEL_UM)
    arguments = parser.parse_args()

    failed = 0
    try:
        block = open_block(arguments.partition)
        counted, cells, macros, core_area = utilization(block)
        percent = 100.0 * (cells + macros) / core_area
        print(f"partition {arguments.partition}: {counted} cells of {cells:.0f} um2 and macros of {macros:.0f} um2 "
              f"on a core of {core_area:.0f} um2")
        passed = abs(percent - arguments.utilization) <= UTILIZATION_TOLERANCE_PCT
        failed += not passed
        print(f"{'PASS' if passed else 'FAIL'} utilization: {percent:.1f}% against "
              f"{arguments.utilization:.0f} +- {UTILIZATION_TOLERANCE_PCT:.0f}%")

        block = open_block(arguments.top)
        for names, kind, width, plain in channels(block):
            label = f"channel {names[0]} {names[1]}"
            if not plain:
                print(f"note {label}: {kind}, {width:.2f} um, holds macros and is no plain channel")
                continue
            passed = width <= arguments.channel
            failed += not passed
            print(f"{'PASS' if passed else 'FAIL'} {label}: {kind}, {width:.2f} um, at most {arguments.channel:.0f}")
    except CheckError as error:
        print(f"FAIL could not run: {error}")
        sys.exit(2)
    print(f"floorplan figures: {'FAIL, ' + str(failed) + ' missed' if failed else 'PASS'}")
    sys.exit(1 if failed else 0)


main()
