#!/bin/bash
# Allium-RXD GDS stream
set -euo pipefail

platform=$FLOW_HOME/platforms/asap7
final=$FLOW_BUILD/final

# Write the layer technology beside the DEF
# KLayout finds the LEF files relative to the DEF's folder, and a DEF read from elsewhere loses its vias.
"$PYTHON_EXE" "$FLOW_HOME/util/generate_klayout_tech.py" \
    --template "$platform/KLayout/asap7.lyt" \
    --output "$final/allium_rxd.lyt" \
    --reference-dir "$final" \
    --lef-files "$platform/lef/asap7_tech_1x_201209.lef" \
        "$platform"/lef/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef \
        "$platform/lef/fakeram7_64x256.lef"

# Merge the cell layouts into the routed DEF
# The fakeram is an abstract without a layout, so its cell stays empty.
GDS_ALLOW_EMPTY='fakeram7_64x256' klayout -zz \
    -rd design_name=allium_rxd \
    -rd in_def="$final/allium_rxd.def" \
    -rd in_files="$(echo "$platform"/gds/asap7sc7p5t_28_{L,R,SL}_220121a.gds)" \
    -rd seal_file= \
    -rd out_file="$final/allium_rxd.tmp.gds" \
    -rd tech_file="$final/allium_rxd.lyt" \
    -rd layer_map= \
    -r "$FLOW_HOME/util/def2stream.py"
mv "$final/allium_rxd.tmp.gds" "$final/allium_rxd.gds"
echo "GDS: $final/allium_rxd.gds"
