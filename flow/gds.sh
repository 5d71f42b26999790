#!/bin/bash
# GDS of a routed level: the kit's cell layouts, and a top's lane layout,
# merged under the final DEF
set -euo pipefail
kit=${KIT:-/opt/orfs/flow/platforms/asap7}
util=$(dirname "$kit")/../util
out=$OUT

# The technology file's LEF paths count from the DEF's folder; a GDS streamed
# with paths that do not resolve loses its vias with a warning only.
lefs=("$kit/lef/asap7_tech_1x_201209.lef")
for vt in L R SL; do lefs+=("$kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef"); done
for memory in fakeregfile_64x64 fakeregfile_128x64 fakeram_256x64 fakeram_256x128; do
    lefs+=("$kit/lef/$memory.lef")
done
for gds in ${BLOCK_GDS:-}; do lefs+=("$(dirname "$gds")/$(basename "$(dirname "$gds")").lef"); done
${PYTHON_EXE:-python3} "$util/generate_klayout_tech.py" --template "$kit/KLayout/asap7.lyt" \
    --output "$out/klayout.lyt" --lef-files "${lefs[@]}" --reference-dir "$out"

cells=()
for vt in L R SL; do cells+=("$kit/gds/asap7sc7p5t_28_${vt}_220121a.gds"); done

# KLayout's DEF reader shortens wires that end in a tail of a few
# nanometres, so those tails go first (flow/def_tails.py).
${PYTHON_EXE:-python3} "$(dirname "$0")/def_tails.py" "$out/6_final.def" "$out/6_final.stream.def"

# The memories ship no layout, so their cells stay empty.
GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name="$LEVEL" -rd in_def="$out/6_final.stream.def" \
    -rd in_files="${cells[*]} ${BLOCK_GDS:-}" -rd seal_file="" -rd out_file="$out/6_final.gds" \
    -rd tech_file="$out/klayout.lyt" -rd layer_map="" -r "$util/def2stream.py"
test -s "$out/6_final.gds"
