#!/usr/bin/env bash
# ============================================================================
# congestion_image.sh : global-route congestion map for the run records
# ============================================================================
# usage: scripts/congestion_image.sh DATABASE PNG
# The map is of a fresh global route on the database with the flow's layer
# adjustments. The heat map exists only in the GUI, which runs under
# xvfb-run (Debian package xvfb).
set -euo pipefail
cd "$(dirname "$0")/.."

database=$1
png=$2
csv=$(mktemp --suffix=.csv)
script=$(mktemp --suffix=.tcl)
trap 'rm -f "$csv" "$script"' EXIT

cat > "$script" <<TCL
set_thread_count 4
read_db $database
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.20
global_route -allow_congestion
gui::dump_heatmap Routing $csv
exit
TCL

xvfb-run -a openroad -gui -no_init -no_splash "$script" > /dev/null
python3 scripts/congestion_png.py "$csv" "$png"
