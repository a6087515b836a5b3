#!/bin/sh
# usage: flow/kit.sh PLATFORM_DIR KIT_DIR
set -eu

platform=$1
kit=$2

rm -rf "$kit"
mkdir -p "$kit"

# technology, cells and the SRAM
cp "$platform/lef/asap7_tech_1x_201209.lef" "$kit/tech.lef"
for vt in L SL; do
  cp "$platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef" "$kit/cells_${vt}.lef"
done
cp "$platform/lef/fakeram7_128x64.lef" "$kit/fakeram7_128x64.lef"

# liberty by flavour and corner
for vt in LVT SLVT; do
  for corner in SS TT FF; do
    for group in AO_${vt}_${corner}_nldm_211120 INVBUF_${vt}_${corner}_nldm_220122 \
                 OA_${vt}_${corner}_nldm_211120 SIMPLE_${vt}_${corner}_nldm_211120; do
      gzip -dc "$platform/lib/NLDM/asap7sc7p5t_$group.lib.gz" > "$kit/asap7sc7p5t_$group.lib"
    done
    cp "$platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib" "$kit/"
  done
done

# the port driver of the constraints is an RVT buffer, so its cells are read for timing and never placed
for corner in SS TT FF; do
  gzip -dc "$platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz" \
    > "$kit/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib"
done

cp "$platform/lib/NLDM/fakeram7_128x64.lib" "$kit/fakeram7_128x64.lib"

# routing tracks and layer parasitics
cp "$platform/openRoad/make_tracks.tcl" "$kit/tracks.tcl"
cp "$platform/setRC.tcl" "$kit/layer_rc.tcl"

if ls "$kit" | grep -q 256x64; then
  echo "kit: a 256x64 view was copied" >&2
  exit 1
fi
