#!/usr/bin/env python3
# Damaged copy of a placed lane for the utilisation and routing-layer check
#
# Every INVx1 and BUFx2 is swapped for a larger size, signals are allowed up to M7, and one signal net gets a
# wire on M6. Run as: openroad -exit -no_init -python tests/cases/damage_utilisation.py PLACED_ODB OUT_ODB

import pathlib
import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
tech = db.getTech()

# Upsize the smallest inverters and buffers
swaps = {"INVx1_ASAP7_75t_R": "INVx4_ASAP7_75t_R", "BUFx2_ASAP7_75t_L": "BUFx4_ASAP7_75t_L"}
swapped = 0
for inst in block.getInsts():
    larger = swaps.get(inst.getMaster().getName())
    if larger is not None:
        inst.swapMaster(db.findMaster(larger))
        swapped += 1
print(f"damage: {swapped} inverters and buffers upsized")

# Allow signals up to M7
block.setMaxRoutingLayer(tech.findLayer("M7").getRoutingLevel())
print("damage: routing layers opened up to M7")

# Route one signal net on M6
net = next(n for n in block.getNets() if n.getSigType() == "SIGNAL" and n.getWire() is None and n.getITermCount() > 1)
box = next(iter(net.getITerms())).getBBox()
wire = odb.dbWire_create(net)
encoder = odb.dbWireEncoder()
encoder.begin(wire)
encoder.newPath(tech.findLayer("M6"), "ROUTED")
encoder.addPoint(box.xMin(), box.yMin())
encoder.addPoint(box.xMin() + 2000, box.yMin())
encoder.end()
print(f"damage: net {net.getName()} has a wire on M6")

pathlib.Path(sys.argv[2]).parent.mkdir(parents=True, exist_ok=True)
odb.write_db(db, sys.argv[2])
