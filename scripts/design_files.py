#!/usr/bin/env python3
"""Write the RTL file lists of designs/corr_lane.json and designs/corr_top.json from rtl/, or check them with --check."""
import json
import pathlib
import sys

LANE_COMMON = ["rtl/common/corr_clock_gate.sv", "rtl/common/corr_clock_mux.sv", "rtl/common/corr_reset_sync.sv"]


def ordered(folder, first=None):
    files = sorted(str(path) for path in pathlib.Path(folder).glob("*.sv"))
    packages = [name for name in files if name.endswith("_pkg.sv")]
    head = [first] if first in files else []
    return packages + head + [name for name in files if name not in packages and name not in head]


common_packages = [name for name in ordered("rtl/common") if name.endswith("_pkg.sv")]
lists = {
    "corr_lane": common_packages + LANE_COMMON + ordered("rtl/lane", "rtl/lane/corr_lane.sv"),
    "corr_top": ordered("rtl/common") + ordered("rtl/lane", "rtl/lane/corr_lane.sv") + ordered("rtl/top", "rtl/top/corr_top.sv"),
}

stale = []
for level, files in lists.items():
    path = pathlib.Path(f"designs/{level}.json")
    design = json.loads(path.read_text())
    if design["files"] == files:
        print(f"design_files: {path} lists {len(files)} files, as in rtl/")
        continue
    if "--check" in sys.argv:
        stale.append(str(path))
        print(f"design_files: {path} differs from rtl/: {sorted(set(files) ^ set(design['files']))}")
    else:
        design["files"] = files
        path.write_text(json.dumps(design, indent=2) + "\n")
        print(f"design_files: {path} now lists {len(files)} files")
sys.exit(1 if stale else 0)
