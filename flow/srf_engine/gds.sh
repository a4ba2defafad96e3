#!/usr/bin/env bash
# usage: gds.sh BUILD TILE_LEF TILE_GDS
set -euo pipefail

build=$1
tile_lef=$2
tile_gds=$3
flow_home=${FLOW_HOME:-/opt/orfs/flow}
platform=$flow_home/platforms/asap7

# wire ends that KLayout's DEF reader would draw shorter than the database holds, rewritten in a copy: the DEF
# that the final stage wrote is this stage's input, and a rewrite in place would change its content stamp, so that
# the stage ran again at every make
cp "$build/6_final.def" "$build/6_final_gds.def"
python3 "$(dirname "$0")/../common/def_wire_ends.py" "$platform/lef/asap7_tech_1x_201209.lef" "$build/6_final_gds.def"

# KLayout finds the LEFs relative to the DEF's folder, so the technology file is written for that folder.
python3 "$flow_home/util/generate_klayout_tech.py" \
  --template "$platform/KLayout/asap7.lyt" \
  --output "$build/6_final.lyt" \
  --lef-files "$platform/lef/asap7_tech_1x_201209.lef" \
    "$platform/lef/asap7sc7p5t_28_L_1x_220121a.lef" \
    "$platform/lef/asap7sc7p5t_28_R_1x_220121a.lef" \
    "$platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef" \
    "$platform/lef/fakeram_256x128.lef" \
    "$tile_lef" \
  --reference-dir "$build"

# the SRAM view has no layout
GDS_ALLOW_EMPTY='fakeram.*' klayout -zz \
  -rd design_name=srf_engine \
  -rd in_def="$build/6_final_gds.def" \
  -rd in_files="$platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_R_220121a.gds $platform/gds/asap7sc7p5t_28_SL_220121a.gds $tile_gds" \
  -rd seal_file="" \
  -rd out_file="$build/6_final.gds" \
  -rd tech_file="$build/6_final.lyt" \
  -rd layer_map="" \
  -r "$flow_home/util/def2stream.py"

