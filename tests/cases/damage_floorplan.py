#!/usr/bin/env python3
"""Damaged copy of a placed lane for the floorplan check: one pin moved to the north edge and one chain cut.

Run as: openroad -python -exit tests/cases/damage_floorplan.py BUILD_DIR OUT_DIR
"""
import pathlib
import shutil
import sys

import odb

build = pathlib.Path(sys.argv[1])
out = pathlib.Path(sys.argv[2])
out.mkdir(parents=True, exist_ok=True)
shutil.copy(build / "2_floorplan.odb", out / "2_floorplan.odb")

db = odb.dbDatabase.create()
odb.read_db(db, str(build / "3_place.odb"))
block = db.getChip().getBlock()

# Move the first sample pin to the north edge
pin = block.findBTerm("sample_data[0]").getBPins()[0]
box = pin.getBBox()
die = block.getDieArea()
for shape in pin.getBoxes():
    layer = shape.getTechLayer()
    odb.dbBox_destroy(shape)
    odb.dbBox_create(pin, layer, box.xMin(), die.yMax() - box.dy(), box.xMax(), die.yMax())
print("damage: sample_data[0] moved to the north edge")

# Cut a chain between two flops
cut = next(i.findITerm("SI") for i in block.getInsts()
           if i.getMaster().getName().startswith("SDFH") and i.findITerm("SI").getNet() is not None
           and any(t.getMTerm().getName() == "QN" for t in i.findITerm("SI").getNet().getITerms()))
cut.disconnect()
print(f"damage: chain cut ahead of {cut.getInst().getName()}")

odb.write_db(db, str(out / "3_place.odb"))
