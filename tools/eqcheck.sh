#!/bin/sh
# ----------------------------------------------------------------------------
# eqcheck.sh
# Placed netlist against the RTL with eqcheck
# ----------------------------------------------------------------------------
set -e

level=$1
top=$2
netlist=$3
clocks=$4
shift 4

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
platform=$FLOW_HOME/platforms/ihp-sg13g2
sram=RM_IHPSG13_2P_256x32_c2_bm_bist
threads=${THREADS:-4}

# Optional: hardened blocks compared at their pins, and inputs held constant
blackbox=${EQ_BLACKBOX:+--blackbox $EQ_BLACKBOX}
constants=${EQ_CONSTANTS:-"scan_en: 0"}

# eqcheck refuses paths through links and inputs in its own folder, so it
# runs in the real build folder with its inputs one folder below.
work=$(realpath build)/$level/eqcheck
rm -rf "$work"
mkdir -p "$work/in"
cp "$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib" "$work/in/cells.lib"
cp "$kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib" "$work/in/sram.lib"
cp -r "build/$level/synth/stages" "$work/in/stages"

# Reference without the scan outputs, which the RTL ties low until the chains
# are stitched
gatesyn ref --top "$top" --lib "$work/in/cells.lib" --lib "$work/in/sram.lib" $blackbox \
    --remove-port scan_out -o "$work/in/ref.v" "$@" > "$work/ref.log" 2>&1

# The same port comes off a copy of the netlist, where it stays a wire
python3 - "$netlist" "$work/in/net.v" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
head, body = text.split(';', 1)
head = re.sub(r',\s*scan_out\b', '', head)
head = re.sub(r'\(\s*scan_out\s*,', '(', head)
body = re.sub(r'\boutput(\s+\[\d+:\d+\])?\s+scan_out\s*;', r'wire\1 scan_out;', body, count=1)
open(sys.argv[2], 'w').write(head + ';' + body)
PYTHON

clock_list=$(echo "$clocks" | sed "s/[^ ][^ ]*/'&'/g; s/ /, /g")
sed -e "s/@TOP@/$top/" -e "s/@CLOCKS@/$clock_list/" -e "s/@THREADS@/$threads/" \
    -e "s/@CONSTANTS@/$constants/" \
    tools/eqcheck_job.yaml > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
exit ${status:-0}
