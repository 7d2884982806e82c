#!/bin/sh
# ----------------------------------------------------------------------------
# checks_sim.sh
# Netlist simulations of the project's checks in poppy
# ----------------------------------------------------------------------------

# Arguments are the testbench, the log, the line that ends a finished run,
# and the sources and plusargs. With SDF set, the netlist takes that file's
# delays and runs without timing checks, else it runs at zero delay without
# specify blocks.
set -u
top=$1
log=$2
last_line=$3
shift 3

if [ -n "${SDF:-}" ]; then
    [ -f "$SDF" ] || { echo "checks_sim: $SDF does not exist"; exit 1; }
    timing="+sdf=$SDF +notimingchecks"
else
    timing="-nospecify"
fi

# Four-state simulation from an all-unknown start; the testbench ends with
# its last line, and poppy exits 1 on $error
timeout "${SIM_TIMEOUT:-1800}" poppy sim --top "$top" --threads "${THREADS:-4}" $timing "$@" > "$log" 2>&1
status=$?

# An SDF entry that finds no instance leaves that cell at zero delay
if grep -E "warning: .*(SDF|sdf)" "$log"; then
    echo "checks_sim: the delays were not all applied"
    status=1
fi
if ! grep -q "^$last_line\$" "$log"; then
    echo "checks_sim: $top did not reach '$last_line'"
    status=1
fi
if [ "$status" -ne 0 ]; then
    tail -20 "$log"
fi
exit $status
