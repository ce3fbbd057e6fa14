#!/usr/bin/env bash
# Stream the final DEF to GDS with KLayout, merging the cell layouts
set -euo pipefail

platform=$FLOW_HOME/platforms/asap7
flow_dir=$(realpath "$FLOW_DIR")

# KLayout finds the .lyt's LEFs relative to the DEF's own folder. The build folder is a link, so both
# paths are given as real paths; otherwise the vias are dropped with only a warning.
lefs=("$platform/lef/asap7_tech_1x_201209.lef")
for vt in L R SL; do
  lefs+=("$platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef")
done
$PYTHON_EXE "$FLOW_HOME/util/generate_klayout_tech.py" --template "$platform/KLayout/asap7.lyt" \
  --output "$flow_dir/klayout.lyt" --lef-files "${lefs[@]}" $ADDITIONAL_LEFS --reference-dir "$flow_dir"

gds_files=""
for vt in L R SL; do
  gds_files+="$platform/gds/asap7sc7p5t_28_${vt}_220121a.gds "
done
klayout -zz -rd design_name="$DESIGN_NAME" -rd in_def="$flow_dir/6_final.def" -rd in_files="$gds_files" \
  -rd seal_file="" -rd out_file="$flow_dir/6_final.gds" -rd tech_file="$flow_dir/klayout.lyt" -rd layer_map="" \
  -r "$FLOW_HOME/util/def2stream.py"
