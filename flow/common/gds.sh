#!/bin/sh
# ==============================================================================
# gds.sh  --  stream a level's final DEF to GDS through KLayout
# ==============================================================================

set -e

level=$1
folder=$BUILD/$level
platform=$FLOW_HOME/platforms/asap7

lefs="$platform/lef/asap7_tech_1x_201209.lef"
for vt in L R SL; do
    lefs="$lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef"
done
gds=""
for vt in L R SL; do
    gds="$gds $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds"
done
if [ "$level" = ddc_top ]; then
    lefs="$lefs $platform/lef/fakeregfile_128x64.lef $platform/lef/fakeram_256x64.lef $BUILD/ddc_tile/ddc_tile.lef"
    gds="$gds $BUILD/ddc_tile/final.gds"
fi

# The technology's LEF paths are taken relative to the DEF's folder, or the
# stream loses its vias with only a warning
$PYTHON_EXE $FLOW_HOME/util/generate_klayout_tech.py \
    --template $platform/KLayout/asap7.lyt \
    --output $folder/klayout.lyt \
    --lef-files $lefs \
    --reference-dir $folder \
    --use-relative-paths

# KLayout also reads every LEF in the DEF's folder unless told not to. The
# top's folder holds its own abstract (ddc_top.lef and ddc_top_bloated.lef)
# once the abstract stage has run, and streaming the top again then failed
# on the second MACRO ddc_top; only the LEFs above are read.
sed -i 's|<lefdef>|<lefdef><read-lef-with-def>false</read-lef-with-def>|' $folder/klayout.lyt
grep -q '<read-lef-with-def>false</read-lef-with-def>' $folder/klayout.lyt

# The SRAM models have no layout, so their cells may stay empty
cd $folder
GDS_ALLOW_EMPTY='fake.*' klayout -zz \
    -rd design_name=$level \
    -rd in_def=final.def \
    -rd in_files="$gds" \
    -rd seal_file="" \
    -rd out_file=final.gds \
    -rd tech_file=klayout.lyt \
    -rd layer_map="" \
    -r $FLOW_HOME/util/def2stream.py
