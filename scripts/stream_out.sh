#!/usr/bin/env bash
# ============================================================================
# stream_out.sh : GDS of the final layout
# ============================================================================
set -euo pipefail

build=${1:-build/ldm}
platform=$FLOW_HOME/platforms/asap7
python=${PYTHON_EXE:-python3}

# technology with this design's LEFs
cp "$platform/lef/asap7_tech_1x_201209.lef" "$build/klayout_tech.lef"
lefs=("$build/klayout_tech.lef")
for flavour in R L SL; do
  lefs+=("$platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef")
done
lefs+=("$platform/lef/fakeram7_2048x39.lef" "$platform/lef/fakeram7_256x256.lef")

"$python" "$FLOW_HOME/util/generate_klayout_tech.py" \
  --template "$platform/KLayout/asap7.lyt" \
  --output "$build/klayout.lyt" \
  --lef-files "${lefs[@]}" \
  --reference-dir "$build"

# The fakeram views have no layout, so their cells stay empty.
gds_files="$platform/gds/asap7sc7p5t_28_R_220121a.gds $platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_SL_220121a.gds"
GDS_ALLOW_EMPTY='fakeram.*' klayout -zz \
  -rd design_name=ldm \
  -rd in_def="$build/6_final.def" \
  -rd in_files="$gds_files" \
  -rd seal_file="" \
  -rd out_file="$build/6_final.gds" \
  -rd tech_file="$build/klayout.lyt" \
  -rd layer_map="" \
  -r "$FLOW_HOME/util/def2stream.py"

test -s "$build/6_final.gds"
