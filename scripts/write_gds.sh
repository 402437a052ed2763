#!/usr/bin/env bash
# ==============================================================================
# write_gds.sh  Stream the final DEF with cell and SRAM layouts
# ==============================================================================
set -euo pipefail

final=$BUILD_DIR/final
platform=$FLOW_HOME/platforms/sky130hd
sram_dir=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros
srams="sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8 sky130_sram_1kbyte_1rw1r_32x256_8"

# Technology with absolute LEF paths, so that the DEF keeps its vias
lefs="$platform/lef/sky130_fd_sc_hd.tlef $platform/lef/sky130_fd_sc_hd_merged.lef"
gds="$(ls $platform/gds/*.gds | tr '\n' ' ')"
for name in $srams; do
    lefs="$lefs $MACRO_VIEWS/$name.lef"
    gds="$gds $sram_dir/gds/$name.gds"
done
python3 $FLOW_HOME/util/generate_klayout_tech.py \
    --template $platform/sky130hd.lyt \
    --output $final/klayout.lyt \
    --lef-files $lefs \
    --reference-dir $final

# Merge
rm -f $final/final.gds
klayout -zz \
    -rd design_name=capoeira_cr \
    -rd in_def=$final/final.def \
    -rd in_files="$gds" \
    -rd seal_file= \
    -rd out_file=$final/final.gds \
    -rd tech_file=$final/klayout.lyt \
    -rd layer_map= \
    -r $FLOW_HOME/util/def2stream.py | tee $final/gds.log
if grep -q '^\[ERROR\]' $final/gds.log || [ ! -s $final/final.gds ]; then
    echo "write_gds: merge failed"
    exit 1
fi
