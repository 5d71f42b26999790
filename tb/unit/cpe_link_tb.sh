#!/bin/sh
# Runs the link unit testbench in Icarus, with the kit's cell models read in place
set -e
cd "$(dirname "$0")/../.."

kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
out=build/link/unit
mkdir -p "$out"

lane_files=$(python3 -c 'import json; print(" ".join(json.load(open("designs/cpe_lane.json"))["files"]))')

iverilog -g2012 -s cpe_link_tb -o "$out/cpe_link_tb.vvp" \
    $lane_files \
    rtl/macros/fakeregfile_64x64.v \
    rtl/macros/fakeregfile_128x64.v \
    "$kit/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
    "$kit/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" \
    "$kit/asap7sc7p5t_AO_RVT_TT_201020.v" \
    "$kit/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
    tb/unit/cpe_link_tb.v

vvp -n "$out/cpe_link_tb.vvp" > "$out/cpe_link_tb.log"
cat "$out/cpe_link_tb.log"
grep -q "^TEST PASS" "$out/cpe_link_tb.log"
