"""Two small layouts for scripts/checks/metal_spacing.py, written to a folder.

good.gds: on each of M1, M2 and M3, two 18 nm wide wire ends facing each other 18 nm apart, two long wires
18 nm apart, and the same wire ends placed again by a cell instance. bad.gds: the same, but the wire ends of
M1 and M3 stand 16 nm apart, and one pair of M2 ends only inside two instances of a cell, 17 nm apart. Every
gap of bad.gds lies between edges of 36 nm or less, which the flow's deck leaves out of rule S.1.

Usage: $PYTHON_EXE tests/cases/damage_spacing.py FOLDER
"""
import os
import sys

import klayout.db as kdb

LAYERS = {"M1": (19, 0), "M2": (20, 0), "M3": (30, 0)}


def write(path, end_gap_nm, instance_gap_nm):
    layout = kdb.Layout()
    layout.dbu = 0.00025  # the flow's GDS unit
    nm = 4  # database units per nm
    top = layout.create_cell("spacing_case")
    stub = layout.create_cell("stub")
    for row, (name, (number, datatype)) in enumerate(LAYERS.items()):
        layer = layout.layer(number, datatype)
        y = row * 1000 * nm
        # wire ends: two 18 x 100 nm pieces tip to tip along x
        top.shapes(layer).insert(kdb.Box(0, y, 100 * nm, y + 18 * nm))
        gap = end_gap_nm[name]
        top.shapes(layer).insert(kdb.Box((100 + gap) * nm, y, (200 + gap) * nm, y + 18 * nm))
        # two long wires side by side, 18 nm apart
        top.shapes(layer).insert(kdb.Box(400 * nm, y, 800 * nm, y + 18 * nm))
        top.shapes(layer).insert(kdb.Box(400 * nm, y + 36 * nm, 800 * nm, y + 54 * nm))
        # one 18 x 100 nm piece in a cell, placed twice side by side
        stub.shapes(layer).insert(kdb.Box(0, row * 1000 * nm, 100 * nm, row * 1000 * nm + 18 * nm))
    pitch = (100 + instance_gap_nm) * nm
    top.insert(kdb.CellInstArray(stub.cell_index(), kdb.Trans(kdb.Point(1000 * nm, 500 * nm))))
    top.insert(kdb.CellInstArray(stub.cell_index(), kdb.Trans(kdb.Point(1000 * nm + pitch, 500 * nm))))
    layout.write(path)


def main(folder):
    os.makedirs(folder, exist_ok=True)
    write(os.path.join(folder, "good.gds"), {"M1": 18, "M2": 18, "M3": 18}, 18)
    write(os.path.join(folder, "bad.gds"), {"M1": 16, "M2": 18, "M3": 16}, 17)
    print(f"damage_spacing: wrote good.gds and bad.gds in {folder}")


if __name__ == "__main__":
    main(sys.argv[1])
