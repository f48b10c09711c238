#!/usr/bin/env bash
# ============================================================================
# layout_image.sh : picture of a database for the run records
# ============================================================================
# usage: scripts/layout_image.sh DATABASE PNG
set -euo pipefail
cd "$(dirname "$0")/.."

database=$1
png=$2
def=$(mktemp --suffix=.def)
trap 'rm -f "$def"' EXIT

openroad -no_init -no_splash -exit -db "$database" <(echo "write_def $def") > /dev/null

lef=$FLOW_HOME/platforms/asap7/lef
lefs=$lef/asap7_tech_1x_201209.lef
for file in asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_SL_1x_220121a fakeram7_2048x39 fakeram7_256x256; do
  lefs=$lefs,$lef/$file.lef
done

klayout -zz -r scripts/layout_image.py -rd def_file="$def" -rd png="$png" -rd lefs="$lefs"
