#!/usr/bin/env python3
# Lane utilisation and routing layers of a placed or routed database
#
# Run as: openroad -exit -no_init -python scripts/checks/utilisation.py DATABASE [FLOORPLAN_DATABASE]

import os
import sys

import odb

NAME = "utilisation"

# Lane utilisation of the Cluj-CORR requirements, item 7. The specification defines it at the floorplan, as the
# synthesised cells after the scan swap over the core, so it is judged on the floorplan database when one is
# given; the figure of the later database is printed beside it. The figure is given to the whole percent, so a
# measured value passes from 57.5% up to, not including, 58.5%.
TARGET_PERCENT = 58.0
TOLERANCE_PERCENT = 0.5

# Highest routing layer of each level, from the same item
TOP_LAYER = {"corr_lane": "M5", "corr_top": "M7"}

failures = []


def report(name, passed, detail):
    if not passed:
        failures.append(name)
    print(f"{NAME}: {'PASS' if passed else 'FAIL'}  {name}: {detail}", flush=True)


def physical_only(master):
    return master.isFiller() or master.getName().startswith(("FILLER", "DECAP"))


def wire_levels(wire, levels):
    """Routing levels of the segments and vias of a net's wire."""
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    opcode = decoder.next()
    while opcode != odb.dbWireDecoder.END_DECODE:
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE, odb.dbWireDecoder.RECT):
            levels.add(decoder.getLayer().getRoutingLevel())
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            via = decoder.getTechVia()
            levels.update({via.getTopLayer().getRoutingLevel(), via.getBottomLayer().getRoutingLevel()})
        elif opcode == odb.dbWireDecoder.VIA:
            via = decoder.getVia()
            levels.update({via.getTopLayer().getRoutingLevel(), via.getBottomLayer().getRoutingLevel()})
        opcode = decoder.next()


def box_level(box):
    layer = box.getTechLayer()
    if layer is not None:
        return layer.getRoutingLevel()
    via = box.getTechVia() or box.getBlockVia()
    return via.getTopLayer().getRoutingLevel() if via is not None else 0


def read(path):
    if not os.path.isfile(path):
        print(f"{NAME}: FAIL cannot run: {path} not found")
        sys.exit(1)
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None or db.getChip() is None:
        print(f"{NAME}: FAIL cannot read {path}")
        sys.exit(1)
    return db


def utilisation(block):
    """Standard-cell area, taps included and fillers and decaps left out, over the core area."""
    unit = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / unit ** 2
    cells = [inst for inst in block.getInsts() if not physical_only(inst.getMaster())]
    cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in cells) / unit ** 2
    percent = 100.0 * cell_area / core_area if core_area else 0.0
    return percent, f"{percent:.2f}% ({len(cells)} cells of {cell_area:.1f} um2 in {core_area:.1f} um2 of core)"


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(f"usage: openroad -exit -no_init -python {sys.argv[0]} DATABASE [FLOORPLAN_DATABASE]")
    db = read(sys.argv[1])
    block = db.getChip().getBlock()
    level = block.getName()
    print(f"{NAME}: {level} from {sys.argv[1]}", flush=True)
    if level not in TOP_LAYER:
        print(f"{NAME}: FAIL unknown level {level}")
        sys.exit(1)

    # Utilisation at the floorplan, and of the database as built
    if level == "corr_lane":
        percent, detail = utilisation(block)
        if len(sys.argv) == 3:
            print(f"{NAME}: {sys.argv[1]}: {detail}", flush=True)
            floorplan = read(sys.argv[2]).getChip().getBlock()
            if floorplan.getName() != level:
                print(f"{NAME}: FAIL {sys.argv[2]} holds {floorplan.getName()}, not {level}")
                sys.exit(1)
            percent, detail = utilisation(floorplan)
            detail = f"{detail} at the floorplan ({sys.argv[2]})"
        report("utilisation", abs(percent - TARGET_PERCENT) < TOLERANCE_PERCENT,
               f"{detail}, target {TARGET_PERCENT:.0f}% to the whole percent")
        figure = f"utilisation {percent:.2f}% (target {TARGET_PERCENT:.0f}%, {TARGET_PERCENT - TOLERANCE_PERCENT}% " \
                 f"up to {TARGET_PERCENT + TOLERANCE_PERCENT}%)"
    else:
        print(f"{NAME}: {level} has no utilisation target; routing layers only", flush=True)
        figure = "no utilisation target"

    # Routing layers: the flow's setting, then every wire, supply shape and pin
    top_name = TOP_LAYER[level]
    top = db.getTech().findLayer(top_name).getRoutingLevel()
    report("routing layer setting", 0 < block.getMaxRoutingLayer() <= top,
           f"signals routed up to level {block.getMaxRoutingLayer()}, {top_name} is level {top}")
    signal_levels, supply_levels, pin_levels = set(), set(), set()
    routed = 0
    for net in block.getNets():
        if net.getWire() is not None:
            routed += 1
            wire_levels(net.getWire(), signal_levels)
        for swire in net.getSWires():
            supply_levels.update(box_level(box) for box in swire.getWires())
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            pin_levels.update(box_level(box) for box in pin.getBoxes())
    if routed == 0:
        print(f"{NAME}: no net is routed yet, so the layers of routed wires cannot be checked", flush=True)
    names = {layer.getRoutingLevel(): layer.getName() for layer in db.getTech().getLayers()
             if layer.getType() == "ROUTING"}
    highest = 0
    for name, levels in (("routed wires", signal_levels), ("supply shapes", supply_levels), ("pins", pin_levels)):
        used = sorted(level_used for level_used in levels if level_used > 0)
        highest = max([highest, *used])
        report(name, max(used, default=0) <= top and (routed > 0 or name != "routed wires"),
               f"{', '.join(names[level_used] for level_used in used) or 'none'}, limit {top_name}"
               + (f", {routed} routed nets" if name == "routed wires" else ""))

    figure += f", layers up to {names.get(highest, 'none')} (limit {top_name})"
    print(f"{NAME}: {'PASS' if not failures else 'FAIL'} {level} {figure}" + (f", failed: {', '.join(failures)}"
                                                                            if failures else ""), flush=True)
    sys.exit(1 if failures else 0)


main()
