"""Whole-die spacing of M1, M2 and M3 in a level's GDS, at every edge length.

The ASAP7 design rule manual sets 18 nm as the least spacing between two M1, M2 or M3 edges (rules M1.S.1,
M2.S.1 and M3.S.1); the rules for shorter edges (S.2 to S.5) ask more. The flow's KLayout deck
(platforms/asap7/drc/asap7.lydrc) measures S.1 only between shapes that have no edge of 36 nm or less, so a gap
beside a wire end, a via landing or any other short edge is not reported there, and sign-off's drc check runs
that deck on sampled windows of a large die. This check measures every facing pair of edges (projection
metrics) on the whole die, against 18 nm, in the GDS as streamed by flow/gds.sh, hardened blocks included.

Usage: $PYTHON_EXE scripts/checks/metal_spacing.py GDS REPORT

It writes the count of gaps under 18 nm per layer and each gap's centre (um) to REPORT, prints one PASS or
FAIL line per layer and exits 1 if any gap is found; it exits 2 if the file cannot be read or a layer is
missing, which is never a pass.
"""
import sys

import klayout.db as kdb

LAYERS = {"M1": (19, 0), "M2": (20, 0), "M3": (30, 0)}
SPACE_NM = 18


def main(gds, report):
    layout = kdb.Layout()
    try:
        layout.read(gds)
    except Exception as error:  # noqa: BLE001 -- any read failure is a failed check
        print(f"FAIL  cannot read {gds}: {error}")
        return 2
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"FAIL  {gds} has {len(tops)} top cells, not one")
        return 2
    top = tops[0]
    dbu_nm = layout.dbu * 1000.0
    space = round(SPACE_NM / dbu_nm)
    store = kdb.DeepShapeStore()
    failed = False
    lines = [f"# metal spacing under {SPACE_NM} nm, projection metrics, whole die of {top.name} in {gds}"]
    for name, (number, datatype) in LAYERS.items():
        index = layout.find_layer(number, datatype)
        if index is None:
            print(f"FAIL  {name} ({number}/{datatype}) is missing from {gds}")
            return 2
        region = kdb.Region(top.begin_shapes_rec(index), store)
        region.merged_semantics = True
        pairs = region.space_check(space, False, kdb.Metrics.Projection)
        pairs.flatten()
        places = sorted({(round(p.bbox().center().x * layout.dbu, 3), round(p.bbox().center().y * layout.dbu, 3))
                         for p in pairs.each()})
        shapes = region.count()
        lines.append(f"{name}  gaps {len(places)}  shapes {shapes}")
        for x, y in places:
            lines.append(f"{name}  {x:.3f} {y:.3f}")
        if places:
            failed = True
            shown = "; ".join(f"({x:.3f}, {y:.3f})" for x, y in places[:5])
            print(f"FAIL  {name} spacing under {SPACE_NM} nm at {len(places)} places, first {shown}")
        else:
            print(f"PASS  {name} spacing: no gap under {SPACE_NM} nm among {shapes} shapes")
    with open(report, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"metal spacing report: {report}")
    return 1 if failed else 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        print(__doc__)
        sys.exit(2)
    sys.exit(main(sys.argv[1], sys.argv[2]))
