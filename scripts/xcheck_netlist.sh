#!/usr/bin/env bash
# Four-state control-output check of a placed or routed netlist
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
check="netlist xcheck"
sim_build=${SIM_BUILD:-$root/build/netlist_sim}
limit=${XCHECK_TIMEOUT:-1200}
source tests/scan/netlist_files.sh

if [ $# -lt 2 ]; then
    echo "usage: $0 LEVEL NETLIST..." >&2
    echo "  sigchk_cam: the partition's netlist" >&2
    echo "  sigchk_top: the top's netlist, then the partition's" >&2
    fail "no level or netlist given"
fi
level=$1
shift
check="netlist xcheck $level"
started=$(date +%s)

# Inputs
check_netlists "$level" "$@"
run=$(run_folder "$level" "$@")/xcheck
mkdir -p "$run"
rm -f "$run/files.f" "$run/sim.log"
echo "control-output check of $level from $*, run folder $run"

# Simulate from an unknown start through each reset
make_cells
define=
[ "$level" = sigchk_top ] && define=XCHECK_TOP
write_list "$run/files.f" "$define" "$root/tests/scan/xcheck_netlist_tb.sv" "$@"
NETLIST_SIM=four-state
NETLIST_SIM_NAME=four-state
simulate "$run/files.f" xcheck_netlist_tb "$run/sim.log" "$limit" ""
grep -E '^(\[|XCHECK )' "$run/sim.log"

# Only an explicit pass with a clean exit passes
seconds=$(( $(date +%s) - started ))
verdicts=$(grep -c '^XCHECK ' "$run/sim.log")
if [ "$sim_status" -ne 0 ]; then
    fail "simulation exit status $sim_status, see $run/sim.log ($seconds s)"
fi
if [ "$verdicts" -ne 1 ] || ! grep -q '^XCHECK PASS: ' "$run/sim.log"; then
    fail "no single XCHECK PASS line in $run/sim.log ($seconds s)"
fi
echo "PASS $check: no control output unknown after reset ($seconds s)"
