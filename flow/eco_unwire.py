"""Unwire every routed net whose M1 or M2 shapes or V1 or V2 cuts cross a pin of a net that has no wire.

Run: openroad -exit -no_init -python flow/eco_unwire.py IN.odb OUT.odb

Part of the trial ECO (flow/eco.tcl), not yet a stage of the build. The incremental route of flow/eco.tcl
stopped with DRT-1231 at cfg_code_freq[60] SE on runs lane-4 and lane-5, and a probe of the ECO's placement
found that flop and every cell within 1 um of it unchanged in place and cell, so the want of access does not
come from the cells around the pin; the wires of nets that the ECO left in place are the cause this script
takes out. Between the ECO's placement and its route (the database written after global_route
-end_incremental), it unwired 15,883 nets that cross the 17,298 pins of the ECO's unwired nets, and the route
then passed the point where it had stopped; it was stopped at 70% of its first pass (30,035 violations), for
want of time, so whether it ends clean is not known (run lane-5, fourth trial).
"""
import sys
import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
units = block.getDbUnitsPerMicron()
margin = int(0.1 * units)
bucket = 2 * units
low = {"M1", "M2", "V1", "V2"}

boxes = {}
pins = 0
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.getWire() is not None:
        continue
    for iterm in net.getITerms():
        box = iterm.getBBox()
        rect = (box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin)
        pins += 1
        for bx in range(rect[0] // bucket, rect[2] // bucket + 1):
            for by in range(rect[1] // bucket, rect[3] // bucket + 1):
                boxes.setdefault((bx, by), []).append(rect)
print(f"eco_unwire: {pins} pins on unwired nets", flush=True)


def crosses(box):
    for bx in range(box.xMin() // bucket, box.xMax() // bucket + 1):
        for by in range(box.yMin() // bucket, box.yMax() // bucket + 1):
            for r in boxes.get((bx, by), ()):
                if box.xMin() <= r[2] and box.xMax() >= r[0] and box.yMin() <= r[3] and box.yMax() >= r[1]:
                    return True
    return False


hit = []
for net in block.getNets():
    wire = net.getWire()
    if wire is None or net.isSpecial():
        continue
    itr = odb.dbWirePathItr()
    itr.begin(wire)
    path = odb.dbWirePath()
    found = False
    while not found and itr.getNextPath(path):
        shape = odb.dbWirePathShape()
        while itr.getNextShape(shape):
            s = shape.shape
            layer = s.getTechLayer()
            if layer is not None:
                name = layer.getName()
            else:
                via = s.getTechVia() if s.getTechVia() is not None else s.getVia()
                name = via.getBottomLayer().getName().replace("M", "V")
            if name in low and crosses(s.getBox()):
                found = True
                break
    if found:
        hit.append(net)
for net in hit:
    odb.dbWire.destroy(net.getWire())
print(f"eco_unwire: {len(hit)} routed nets cross those pins and were unwired", flush=True)
if len(hit) == 0 and pins == 0:
    raise SystemExit("eco_unwire: no unwired net found")
odb.write_db(db, sys.argv[2])
