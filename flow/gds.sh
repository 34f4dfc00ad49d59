#!/bin/bash
# Stream the routed layout to GDS
set -euo pipefail

platform=/opt/orfs/flow/platforms/asap7
build=${FLOW_BUILD:-build/flow}
design=mannar_rvd

# Name every LEF in a run-time copy of the platform's technology file, by
# absolute path, because KLayout finds the LEFs from the DEF's folder and
# without them the GDS loses its vias with warnings only
lefs=$platform/lef/asap7_tech_1x_201209.lef
for tag in L R SL; do
  lefs+=" $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef"
done
for macro in fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64 fakeram7_64x28; do
  lefs+=" $platform/lef/$macro.lef"
done
entries=""
for lef in $lefs; do
  entries+="<lef-files>$lef</lef-files>"
done
sed -e "s|<lef-files>.*</lef-files>|$entries|" -e "s|<base-path>.*</base-path>|<base-path>$platform/KLayout/</base-path>|" \
  $platform/KLayout/asap7.lyt > $build/6_final.lyt
echo "gds: technology file $build/6_final.lyt"

# Merge the cells' layouts. The memories are abstracts without layout.
gds_files=""
for tag in L R SL; do
  gds_files+=" $platform/gds/asap7sc7p5t_28_${tag}_220121a.gds"
done
GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$design -rd in_def=$build/6_final.def -rd in_files="$gds_files" \
  -rd out_file=$build/6_final.gds -rd tech_file=$build/6_final.lyt -rd layer_map= -rd seal_file= \
  -rm /opt/orfs/flow/util/def2stream.py
echo "gds: wrote $build/6_final.gds"
