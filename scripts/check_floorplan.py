import argparse
import os
import re
import sys

import odb

# targets of the specification
UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.03
ASPECT_RATIO = 1.5
ASPECT_TOLERANCE = 0.05
MINIMUM_HALO_UM = 10.0
PORT_CORNER_UM = 150.0
PIN_LAYERS = {"Metal2", "Metal3", "Metal4"}
SUPPLY_LAYER = "TopMetal1"
TOP_SIGNAL_LAYER = "Metal5"
SCAN_CHAINS = 4
PASS_THROUGH = re.compile(r"sg13g2_(buf|inv|dlygate)")


def read_settings(path, overrides):
    settings = {}
    for line in open(path):
        found = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
        if found:
            settings[found[1]] = found[2].strip("{}")
    for override in overrides:
        name, _, value = override.partition("=")
        settings[name] = value
    return settings


class Report:
    def __init__(self):
        self.failed = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        self.failed += not passed


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def boxes_overlap(one, other):
    return one.xMin() < other.xMax() and other.xMin() < one.xMax() and one.yMin() < other.yMax() and other.yMin() < one.yMax()


def check_settings(report, settings):
    report.check("setting core_utilization", float(settings["core_utilization"]) == UTILIZATION,
                 f"{settings['core_utilization']} against {UTILIZATION}")
    report.check("setting aspect_ratio", float(settings["aspect_ratio"]) == ASPECT_RATIO,
                 f"{settings['aspect_ratio']} against {ASPECT_RATIO}")
    report.check("setting macro_halo", float(settings["macro_halo"]) >= MINIMUM_HALO_UM,
                 f"{settings['macro_halo']} um, at least {MINIMUM_HALO_UM}")
    report.check("setting port_corner", float(settings["port_corner"]) <= PORT_CORNER_UM,
                 f"{settings['port_corner']} um, at most {PORT_CORNER_UM}")
    report.check("setting pin_layers", set(settings["pin_layers"].split()) <= PIN_LAYERS,
                 f"{settings['pin_layers']} within {' '.join(sorted(PIN_LAYERS))}")
    top = settings["signal_layers"].split("-")[-1]
    report.check("setting top_signal_layer", settings["top_signal_layer"] == TOP_SIGNAL_LAYER == top,
                 f"{settings['top_signal_layer']} and {settings['signal_layers']} against {TOP_SIGNAL_LAYER}")
    report.check("setting scan_chains", int(settings["scan_chains"]) == SCAN_CHAINS,
                 f"{settings['scan_chains']} against {SCAN_CHAINS}")


def check_area(report, block):
    core = block.getCoreArea()
    cells = macros = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = microns(block, master.getWidth()) * microns(block, master.getHeight())
        if master.isBlock():
            macros += area
        else:
            cells += area
    core_area = microns(block, core.dx()) * microns(block, core.dy())
    utilization = (cells + macros) / core_area
    report.check("utilization", abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                 f"{100 * utilization:.1f}% of the core in cells and macros, target {100 * UTILIZATION:.0f} +- {100 * UTILIZATION_TOLERANCE:.0f}")
    aspect = core.dx() / core.dy()
    report.check("aspect", abs(aspect - ASPECT_RATIO) <= ASPECT_TOLERANCE,
                 f"core {microns(block, core.dx()):.2f} x {microns(block, core.dy()):.2f} um, {aspect:.3f}")


def check_macros(report, block, halo_um, legal):
    core = block.getCoreArea()
    centre = (core.yMin() + core.yMax()) / 2
    halo = round(halo_um * block.getDbUnitsPerMicron())
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    report.check("macro count", len(macros) == 4, f"{len(macros)} SRAMs")
    zones = []
    for inst in macros:
        box = inst.getBBox()
        name = inst.getName()
        inside = core.xMin() <= box.xMin() and box.xMax() <= core.xMax() and core.yMin() <= box.yMin() and box.yMax() <= core.yMax()
        report.check(f"macro {name} inside", inside and inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"),
                     f"{inst.getPlacementStatus()} at ({microns(block, box.xMin()):.2f}, {microns(block, box.yMin()):.2f})")
        pins = [term.getBBox() for term in inst.getITerms() if term.getSigType() == "SIGNAL" and term.getMTerm().getMPins()]
        pin_y = sum((pin.yMin() + pin.yMax()) / 2 for pin in pins) / len(pins)
        south = (box.yMin() + box.yMax()) / 2 < centre
        facing = pin_y >= box.yMax() - halo if south else pin_y <= box.yMin() + halo
        report.check(f"macro {name} orientation", facing,
                     f"{inst.getOrient()} on the {'south' if south else 'north'} row, pins at y = {microns(block, pin_y):.2f}")
        bank = "even" if "even" in name else "odd" if "odd" in name else None
        report.check(f"macro {name} row", bank == ("odd" if south else "even"),
                     f"{bank} bank on the {'south' if south else 'north'} row")
        zones.append((name, odb.Rect(box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo), box))
    for index, (name, _, box) in enumerate(zones):
        for other, _, other_box in zones[index + 1:]:
            report.check(f"macros {name} and {other} apart", not boxes_overlap(box, other_box), "no overlap")
    core_zones = [odb.Rect(max(zone.xMin(), core.xMin()), max(zone.yMin(), core.yMin()),
                           min(zone.xMax(), core.xMax()), min(zone.yMax(), core.yMax())) for _, zone, _ in zones]
    rows = [row.getBBox() for row in block.getRows()]
    report.check("keep-out rows", not any(boxes_overlap(row, zone) for row in rows for _, zone, _ in zones),
                 f"no row within {halo_um} um of an SRAM")
    blockages = [blockage.getBBox() for blockage in block.getBlockages() if not blockage.isSoft()]
    covered = [any(box.xMin() <= zone.xMin() and box.yMin() <= zone.yMin() and zone.xMax() <= box.xMax() and zone.yMax() <= box.yMax()
                   for box in blockages) for zone in core_zones]
    report.check("keep-out blockages", all(covered), f"{sum(covered)} of {len(zones)} SRAM halos under a hard placement blockage")
    if not legal:
        return
    intruders = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            continue
        box = inst.getBBox()
        intruders += [f"{inst.getName()} in {name}" for name, zone, _ in zones if boxes_overlap(box, zone)]
    report.check("keep-out cells", not intruders,
                 f"no cell within {halo_um} um of an SRAM" if not intruders else f"{len(intruders)} cells, first {intruders[0]}")


def check_pins(report, block):
    die = block.getDieArea()
    corner = round(PORT_CORNER_UM * block.getDbUnitsPerMicron())
    misplaced, supply = [], []
    for term in block.getBTerms():
        shapes = [(box.getTechLayer().getName(), box) for pin in term.getBPins() for box in pin.getBoxes()]
        if term.getSigType() in ("POWER", "GROUND"):
            supply += [term.getName() for layer, _ in shapes if layer != SUPPLY_LAYER]
            if not shapes:
                supply.append(term.getName())
            continue
        if not shapes:
            misplaced.append(f"{term.getName()} unplaced")
        for layer, box in shapes:
            if box.yMax() != die.yMax() or box.xMin() < die.xMax() - corner or layer not in PIN_LAYERS:
                misplaced.append(f"{term.getName()} on {layer} at ({microns(block, box.xMin()):.2f}, {microns(block, box.yMin()):.2f})")
    report.check("signal pins", not misplaced,
                 f"north edge, within {PORT_CORNER_UM:.0f} um of the north-east corner, on {'/'.join(sorted(PIN_LAYERS))}"
                 if not misplaced else f"{len(misplaced)} misplaced, first {misplaced[0]}")
    report.check("supply pins", not supply, f"on {SUPPLY_LAYER}" if not supply else f"{supply[0]} off {SUPPLY_LAYER}")


def check_layers(report, block):
    tech = block.getDataBase().getTech()
    top = tech.findLayer(TOP_SIGNAL_LAYER).getRoutingLevel()
    highest = block.getMaxRoutingLayer()
    report.check("routing layer", 0 < highest <= top, f"signal routing up to level {highest}, {TOP_SIGNAL_LAYER} is {top}")
    above = []
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        shapes = odb.dbWireShapeItr()
        shapes.begin(net.getWire())
        shape = odb.dbShape()
        while shapes.next(shape):
            layer = shape.getTechLayer()
            if layer is not None and layer.getRoutingLevel() > top:
                above.append(net.getName())
                break
    report.check("signal wires", not above, f"none above {TOP_SIGNAL_LAYER}" if not above else f"{len(above)} nets, first {above[0]}")


def loads_through_buffers(net):
    """The input pins that a net reaches, looking through buffers, inverters and delay cells."""
    found, nets, seen = [], [net], set()
    while nets:
        net = nets.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        for term in net.getITerms():
            if not term.isInputSignal():
                continue
            inst = term.getInst()
            if PASS_THROUGH.match(inst.getMaster().getName()):
                nets += [out.getNet() for out in inst.getITerms() if out.isOutputSignal()]
            else:
                found.append(term)
        found += list(net.getBTerms())
    return found


def check_scan(report, block, synchronizers, chains):
    scan_flops = [inst for inst in block.getInsts() if inst.findITerm("SCD") is not None]
    outputs = {f"scan_out[{chain}]" for chain in range(chains)}
    complete, stitched, ends = 0, set(), []
    for chain in range(chains):
        term = block.findBTerm(f"scan_in[{chain}]")
        net = term.getNet() if term else None
        length = 0
        while net is not None:
            loads = loads_through_buffers(net)
            ports = [load.getName() for load in loads if isinstance(load, odb.dbBTerm) and load.getName() in outputs]
            shifts = [load for load in loads if isinstance(load, odb.dbITerm) and load.getMTerm().getName() == "SCD"]
            if ports:
                complete += ports == [f"scan_out[{chain}]"] and not shifts
                break
            if len(shifts) != 1 or shifts[0].getInst().getName() in stitched:
                break
            flop = shifts[0].getInst()
            stitched.add(flop.getName())
            length += 1
            net = flop.findITerm("Q").getNet()
            last = flop.getName()
        if length:
            ends.append(last)
        print(f"     chain {chain}: {length} flops")
    report.check("scan chains", complete == chains, f"{complete} complete chains from scan_in to scan_out, target {chains}")
    report.check("scan flops stitched", len(stitched) == len(scan_flops), f"{len(stitched)} of {len(scan_flops)} scan flops in a chain")
    bad_ends = [end for end in ends if end in synchronizers]
    report.check("scan chain ends", not bad_ends, "none on a synchronizer's first stage" if not bad_ends else f"{bad_ends[0]}")


def main():
    parser = argparse.ArgumentParser(description="floorplan and scan targets of the detector partition, run under openroad -python")
    parser.add_argument("database")
    parser.add_argument("--set", action="append", default=[], help="override a flow setting, NAME=VALUE")
    parser.add_argument("--legal", action="store_true", help="the database is legalized: judge each cell against the keep-outs")
    arguments = parser.parse_args()
    settings = read_settings(os.path.join(os.environ["LEVEL_DIR"], "settings.tcl"), arguments.set)
    synchronizer_list = os.path.join(os.environ["BUILD"], "synchronizers.txt")
    synchronizers = {line.strip().replace("[", "\\[").replace("]", "\\]") for line in open(synchronizer_list) if line.strip()}

    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.database)
    block = database.getChip().getBlock()

    report = Report()
    check_settings(report, settings)
    check_area(report, block)
    check_macros(report, block, float(settings["macro_halo"]), arguments.legal)
    check_pins(report, block)
    check_layers(report, block)
    check_scan(report, block, synchronizers, int(settings["scan_chains"]))
    print(f"{report.failed} checks missed" if report.failed else "floorplan and scan targets met")
    sys.exit(1 if report.failed else 0)


main()
