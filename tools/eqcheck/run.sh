#!/bin/sh
# ----------------------------------------------------------------------------
# run.sh : eqcheck of a layout's netlist against the RTL
# ----------------------------------------------------------------------------
set -eu

# eqcheck refuses paths through links and inputs beside its job
work=$(realpath "$BUILD")/eqcheck
rm -rf "$work"
mkdir -p "$work/in/lib"

# Libraries, unpacked
nldm=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=""
for flavour in LVT RVT SLVT; do
    for kind in AO_${flavour}_SS_nldm_211120 INVBUF_${flavour}_SS_nldm_220122 OA_${flavour}_SS_nldm_211120 \
                SIMPLE_${flavour}_SS_nldm_211120; do
        gzip -dc "$nldm/asap7sc7p5t_$kind.lib.gz" > "$work/in/lib/$kind.lib"
        libs="$libs'in/lib/$kind.lib', "
    done
    cp "$nldm/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib" "$work/in/lib/SEQ_${flavour}.lib"
    libs="$libs'in/lib/SEQ_${flavour}.lib', "
done
cp "$nldm/fakeram_256x128.lib" "$work/in/lib/fakeram_256x128.lib"
libs="$libs'in/lib/fakeram_256x128.lib'"

# Reference from the RTL, without the scan outputs that the layout rewires
# The reset synchronizer instantiates an AND cell of the kit's RVT library.
gatesyn ref --top "$DESIGN" --lib "$work/in/lib/SEQ_LVT.lib" --lib "$work/in/lib/SEQ_RVT.lib" \
    --lib "$work/in/lib/SIMPLE_RVT_SS_nldm_211120.lib" --lib "$work/in/lib/fakeram_256x128.lib" \
    --remove-port scan_out -o "$work/in/ref.v" $RTL_FILES

# Placed or final netlist, with the scan outputs turned into inner wires
EQUIV_DB=${EQUIV_DB:-$BUILD/3_place.odb} EQUIV_NETLIST=$work/in/placed.v laypnr -exit tools/eqcheck/netlist.tcl
python3 - "$work/in/placed.v" "$work/in/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head, rest = text.split(");", 1)
head = re.sub(r",\s*scan_out\b", "", head)
rest = re.sub(r"\boutput\s+(\[[^]]*\]\s*)?scan_out\s*;", r"wire \1scan_out;", rest, count=1)
open(sys.argv[2], "w").write(head + ");" + rest)
PY

# Synthesis stages guide the search
cp -r "$BUILD/stages" "$work/in/stages"

sed -e "s|@LIBS@|$libs|" -e "s|@THREADS@|$THREADS|" tools/eqcheck/job.yaml > "$work/job.yaml"
cd "$work"
eqcheck --config job.yaml
