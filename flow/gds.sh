#!/bin/bash
# Stream a routed level to GDS
set -euo pipefail

design=$1
out=$2
shift 2
platform=$FLOW_HOME/platforms/asap7

# Write a run-time technology file whose LEF paths are absolute
cp $platform/lef/asap7_tech_1x_201209.lef $out/klayout_tech.lef
$PYTHON_EXE $FLOW_HOME/util/generate_klayout_tech.py \
  --template $platform/KLayout/asap7.lyt \
  --output $out/klayout.lyt \
  --lef-files $(realpath $out/klayout_tech.lef) $platform/lef/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef \
              $platform/lef/fakeram_256x64.lef $platform/lef/fakeram_256x128.lef $platform/lef/fakeram7_256x256.lef \
              "$@" \
  --reference-dir $(realpath $out)

# Merge the cells' layouts, and any hardened block's, into the routed DEF
cells="$platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_R_220121a.gds $platform/gds/asap7sc7p5t_28_SL_220121a.gds"
GDS_ALLOW_EMPTY="fakeram.*" klayout -zz -rd design_name=$design -rd in_def=$(realpath $out/final.def) \
  -rd in_files="$cells ${BLOCK_GDS:-}" -rd seal_file="" -rd out_file=$(realpath $out)/final.gds \
  -rd tech_file=$(realpath $out/klayout.lyt) -rd layer_map="" \
  -r $FLOW_HOME/util/def2stream.py > $out/gds.log 2>&1
grep -E "ERROR|Error" $out/gds.log && exit 1
echo "gds: $out/final.gds"
