#!/usr/bin/env python3
"""Floorplan and scan check of a placed level, run as: openroad -python -exit scripts/check_floorplan.py BUILD_DIR"""
import pathlib
import re
import sys

import odb

LEVELS = {
    "corr_lane": {"chains": [0, 1], "pin_layer": "M3", "supply_layer": "M5", "top_layer": "M5", "utilisation": 58.0},
    "corr_top": {"chains": [16, 17, 18, 19], "pin_layer": "M5", "supply_layer": "M7", "top_layer": "M7", "utilisation": None},
}
SRAMS = {"fakeram_256x64", "fakeram_256x128", "fakeram7_256x256"}
results = []


def check(name, ok, detail):
    results.append(ok)
    print(f"{'PASS' if ok else 'FAIL'}  {name}: {detail}", flush=True)


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    return db.getChip().getBlock()


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def is_filler(master):
    return master.getName().startswith(("TAPCELL", "FILLER", "DECAP")) or master.isFiller()


def pin_order(path):
    """Side and port list of each group in a pin order file."""
    groups, side = [], "south"
    for line in pathlib.Path(path).read_text().splitlines():
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] == "side":
            side = words[1]
            groups.append((side, []))
        elif words[0] not in ("layer", "pitch"):
            groups[-1][1].append(words[0])
    return groups


def check_utilisation(block, target):
    core = block.getCoreArea()
    core_area = um(block, core.dx()) * um(block, core.dy())
    cells = sum(um(block, i.getMaster().getWidth()) * um(block, i.getMaster().getHeight())
                for i in block.getInsts() if not is_filler(i.getMaster()) and not i.getMaster().isBlock())
    percent = 100.0 * cells / core_area
    check("utilisation", abs(percent - target) <= 1.0, f"{percent:.1f}% of the core at the floorplan, target {target}%")


def check_pins(block, level, settings):
    die = block.getDieArea()
    order = pin_order(f"flow/pins/{level}.pins")
    misplaced, wrong_layer, unordered = [], [], []
    for side, names in order:
        previous = None
        for name in names:
            bterms = [b for b in block.getBTerms() if b.getName() == name or re.fullmatch(re.escape(name) + r"\[\d+\]", b.getName())]
            bterms.sort(key=lambda b: int(re.search(r"\[(\d+)\]$", b.getName()).group(1)) if "[" in b.getName() else 0)
            for bterm in bterms:
                for pin in bterm.getBPins():
                    box = pin.getBBox()
                    at = {"south": box.yMin() <= die.yMin(), "north": box.yMax() >= die.yMax()}.get(side, False)
                    if not at:
                        misplaced.append(bterm.getName())
                    if any(b.getTechLayer().getName() != settings["pin_layer"] for b in pin.getBoxes()):
                        wrong_layer.append(bterm.getName())
                    if previous is not None and box.xMin() <= previous:
                        unordered.append(bterm.getName())
                    previous = box.xMin()
    check("pin sides", not misplaced, f"{len(misplaced)} pins off their edge {misplaced[:5]}")
    check("pin layer", not wrong_layer, f"{len(wrong_layer)} pins off {settings['pin_layer']} {wrong_layer[:5]}")
    check("pin order", not unordered, f"{len(unordered)} pins out of the file's order {unordered[:5]}")
    if level == "corr_top":
        centre = (die.xMin() + die.xMax()) / 2
        far = [b.getName() for b in block.getBTerms() for p in b.getBPins()
               if b.getSigType() not in ("POWER", "GROUND") and abs((p.getBBox().xMin() + p.getBBox().xMax()) / 2 - centre) > die.dx() / 4]
        check("pins around the centre", not far, f"{len(far)} pins more than a quarter of the width from the centre {far[:5]}")


def check_supply(block, settings):
    loose = [f"{i.getName()}/{t.getMTerm().getName()}" for i in block.getInsts() for t in i.getITerms()
             if t.getSigType() in ("POWER", "GROUND") and (t.getNet() is None or t.getNet().getName() not in ("VDD", "VSS"))]
    check("supply pins connected", not loose, f"{len(loose)} supply pins off VDD and VSS {loose[:5]}")
    layers = {b.getTechLayer().getName() for n in ("VDD", "VSS") if block.findBTerm(n)
              for p in block.findBTerm(n).getBPins() for b in p.getBoxes()}
    check("supply pin layer", layers == {settings["supply_layer"]}, f"supply pins on {sorted(layers)}")


def check_threshold_mix(block):
    cells = [i.getMaster().getName() for i in block.getInsts()
             if not i.getMaster().isBlock() and not is_filler(i.getMaster())]
    slvt = sum(1 for name in cells if name.endswith("_SL"))
    share = 100.0 * slvt / max(len(cells), 1)
    check("SLVT share", share <= 32.0, f"{slvt} of {len(cells)} cells ({share:.1f}%) are SLVT, limit 32%")


def check_layers(block, settings):
    tech_layer = block.getDataBase().getTech().findLayer(settings["top_layer"])
    top = block.getMaxRoutingLayer()
    check("routing layers", top == tech_layer.getRoutingLevel(),
          f"top routing level {top}, {settings['top_layer']} is level {tech_layer.getRoutingLevel()}")


def overlaps(a, b):
    return a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax()


def check_macros(block):
    die = block.getDieArea()
    core = block.getCoreArea()
    lanes = sorted((i for i in block.getInsts() if i.getMaster().getName() == "corr_lane"), key=lambda i: i.getBBox().xMin())
    srams = [i for i in block.getInsts() if i.getMaster().getName() in SRAMS]
    check("outline", abs(die.dx() / die.dy() - 4.0) < 0.02, f"die {um(block, die.dx()):.2f} x {um(block, die.dy()):.2f} um")
    check("lane count", len(lanes) == 8 and len(srams) == 15, f"{len(lanes)} lanes and {len(srams)} SRAMs")
    tops = {l.getBBox().yMax() for l in lanes}
    north = all(core.yMax() - l.getBBox().yMax() == 0 for l in lanes)
    check("lanes in one row at north", len(tops) == 1 and north and all(l.getOrient() == "R0" for l in lanes),
          f"top edges {sorted(um(block, t) for t in tops)} um, orientations {sorted({l.getOrient() for l in lanes})}")
    channels = [um(block, b.getBBox().xMin() - a.getBBox().xMax()) for a, b in zip(lanes, lanes[1:])]
    check("lane channels", channels and max(channels) <= 12.0 and min(channels) > 0,
          f"channels {min(channels, default=0):.2f} to {max(channels, default=0):.2f} um, limit 12")
    turned = [s.getName() for s in srams if s.getOrient() not in ("R0", "MY")]
    check("SRAM orientation", not turned, f"{len(turned)} SRAMs turned off R0 and MY {turned[:3]}")
    macros = lanes + srams
    clashes = [(a.getName(), b.getName()) for n, a in enumerate(macros) for b in macros[n + 1:] if overlaps(a.getBBox(), b.getBBox())]
    outside = [m.getName() for m in macros if not (core.xMin() <= m.getBBox().xMin() and m.getBBox().xMax() <= core.xMax()
                                                   and core.yMin() <= m.getBBox().yMin() and m.getBBox().yMax() <= core.yMax())]
    check("macros legal", not clashes and not outside, f"{len(clashes)} overlaps, {len(outside)} outside the core")

    # Each SRAM's pin edge faces a gap with a soft strip for hold buffers
    soft = [b.getBBox() for b in block.getBlockages() if b.isSoft()]
    hard = [b.getBBox() for b in block.getBlockages() if not b.isSoft()]
    blind = []
    for sram in srams:
        box = sram.getBBox()
        edge = box.xMin() if sram.getOrient() == "R0" else box.xMax()
        strip = [s for s in soft if (s.xMax() == edge or s.xMin() == edge) and um(block, s.xMax() - s.xMin()) >= 3.0
                 and s.yMin() <= box.yMin() < s.yMax()]
        reach = odb.Rect(edge - 2000, box.yMin(), edge, box.yMax()) if sram.getOrient() == "R0" else odb.Rect(edge, box.yMin(), edge + 2000, box.yMax())
        facing = [m.getName() for m in macros if m is not sram and overlaps(m.getBBox(), reach)]
        if not strip or facing or reach.xMin() < die.xMin() or reach.xMax() > die.xMax():
            blind.append(sram.getName())
    check("SRAM pin edges", not blind, f"{len(blind)} SRAMs whose pin edge lacks a strip or faces a macro or the die edge {blind[:3]}")
    channel_blocks = sum(1 for a, b in zip(lanes, lanes[1:])
                         if any(min(h.xMax(), b.getBBox().xMin()) - max(h.xMin(), a.getBBox().xMax())
                                >= 0.9 * (b.getBBox().xMin() - a.getBBox().xMax()) for h in soft + hard))
    check("lane channel keep-outs", channel_blocks == len(lanes) - 1, f"{channel_blocks} of {len(lanes) - 1} channels blocked")
    inside = [i.getName() for i in block.getInsts() if not i.getMaster().isBlock() and not is_filler(i.getMaster())
              and any(overlaps(i.getBBox(), h) for h in hard)]
    check("cells in keep-outs", not inside, f"{len(inside)} cells in hard blockages {inside[:3]}")


def flop_data(iterm):
    return iterm.getInst().getMaster().getName().startswith(("SDFH", "DFF")) and iterm.getMTerm().getName() in ("D", "QN")


def check_staging(block):
    """Flops that meet one lane's pins, directly or through one buffer or inverter, lie under that lane."""
    lanes = [i for i in block.getInsts() if i.getMaster().getName() == "corr_lane"]
    owners = {}
    for lane in lanes:
        for iterm in lane.getITerms():
            net = iterm.getNet()
            if net is None or net.getSigType() != "SIGNAL" or len(net.getITerms()) > 8:
                continue
            for other in net.getITerms():
                inst = other.getInst()
                if inst.getName() == lane.getName():
                    continue
                if flop_data(other):
                    owners.setdefault(inst.getName(), set()).add(lane.getName())
                elif re.match(r"(INV|BUF)", inst.getMaster().getName()):
                    for pin in inst.getITerms():
                        far = pin.getNet()
                        if far is None or far.getName() == net.getName() or far.getSigType() != "SIGNAL" or len(far.getITerms()) > 8:
                            continue
                        for near in far.getITerms():
                            if near.getInst().getName() != inst.getName() and flop_data(near):
                                owners.setdefault(near.getInst().getName(), set()).add(lane.getName())
    reach = 15 * block.getDbUnitsPerMicron()
    far_away = []
    for name, found in owners.items():
        if len(found) != 1:
            continue
        box = block.findInst(lane_name := next(iter(found))).getBBox()
        flop = block.findInst(name).getBBox()
        if not (box.yMin() - reach <= flop.yMin() < box.yMin() and box.xMin() - reach <= flop.xMin() <= box.xMax() + reach):
            far_away.append(name)
    staged = sum(1 for found in owners.values() if len(found) == 1)
    check("staging flops under their lane", staged > 0 and not far_away,
          f"{staged - len(far_away)} of {staged} staging flops within 15 um under their lane {far_away[:3]}")


def sinks_through_buffers(net, seen=None):
    """Input pins on a net, looking through buffers and inverters that repair may have added."""
    seen = seen if seen is not None else set()
    found = []
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if not iterm.isInputSignal() or inst.getName() in seen:
            continue
        if re.match(r"(BUF|INV)", inst.getMaster().getName()):
            seen.add(inst.getName())
            out = next((t.getNet() for t in inst.getITerms() if t.isOutputSignal() and t.getNet()), None)
            if out:
                found += sinks_through_buffers(out, seen)
        else:
            found.append(iterm)
    return found


def reaches_port(net, name, seen=None):
    """Whether a net meets the named port, directly or through buffers."""
    seen = seen if seen is not None else set()
    if any(b.getName() == name for b in net.getBTerms()):
        return True
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if iterm.isInputSignal() and inst.getName() not in seen and re.match(r"BUF", inst.getMaster().getName()):
            seen.add(inst.getName())
            out = next((t.getNet() for t in inst.getITerms() if t.isOutputSignal() and t.getNet()), None)
            if out and reaches_port(out, name, seen):
                return True
    return False


def check_chains(block, settings):
    flops = {i.getName() for i in block.getInsts() if i.getMaster().getName().startswith("SDFH")}
    chained, lengths, bad_ends, broken = set(), [], [], []
    for chain in settings["chains"]:
        bterm = block.findBTerm(f"scan_in[{chain}]")
        net = bterm.getNet() if bterm else None
        length = 0
        while net is not None:
            next_si = [t for t in sinks_through_buffers(net) if t.getMTerm().getName() == "SI"]
            if not next_si:
                if not reaches_port(net, f"scan_out[{chain}]"):
                    broken.append(chain)
                break
            inst = next_si[0].getInst()
            if inst.getName() in chained:
                broken.append(chain)
                break
            chained.add(inst.getName())
            length += 1
            last = inst.getName()
            net = inst.findITerm("QN").getNet()
        lengths.append(length)
        if length and "sync_stage0" in last:
            bad_ends.append(chain)
    check("scan chains", not broken and len(lengths) == len(settings["chains"]), f"chains {settings['chains']} of {lengths} flops, broken {broken}")
    missing = flops - chained
    check("scan flops chained", not missing, f"{len(chained)} of {len(flops)} scan flops chained {sorted(missing)[:3]}")
    spread = (max(lengths) - min(lengths)) if lengths else 0
    check("chain balance", spread <= max(2, 0.02 * max(lengths, default=0)), f"lengths {lengths}")
    check("chain ends", not bad_ends, f"chains ending on a synchroniser's first stage: {bad_ends}")
    enable = block.findBTerm("scan_en").getNet()
    enabled = {t.getInst().getName() for t in sinks_through_buffers(enable) if t.getMTerm().getName() == "SE"} if enable else set()
    check("scan enable", flops <= enabled, f"{len(flops & enabled)} of {len(flops)} scan flops on scan_en")


def main():
    build = pathlib.Path(sys.argv[1])
    placed = load(build / "3_place.odb")
    level = placed.getName()
    settings = LEVELS[level]
    print(f"check_floorplan: {level} from {build}", flush=True)
    if settings["utilisation"] is not None:
        check_utilisation(load(build / "2_floorplan.odb"), settings["utilisation"])
    if level == "corr_top":
        check_macros(placed)
        check_staging(placed)
    check_pins(placed, level, settings)
    check_supply(placed, settings)
    check_layers(placed, settings)
    check_threshold_mix(placed)
    check_chains(placed, settings)
    failed = results.count(False)
    print(f"check_floorplan: {len(results) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


main()
