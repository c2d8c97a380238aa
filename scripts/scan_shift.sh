#!/usr/bin/env bash
# Scan shift simulation of a placed or routed netlist
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
check="scan shift"
sim_build=${SIM_BUILD:-$root/build/netlist_sim}
limit=${SCAN_TIMEOUT:-1800}
source tests/scan/netlist_files.sh

if [ $# -lt 2 ]; then
    echo "usage: $0 LEVEL NETLIST..." >&2
    echo "  sigchk_cam: the partition's netlist" >&2
    echo "  sigchk_top: the top's netlist, then the partition's" >&2
    echo "The flow's stitching log (place.log), or an ECO's chain report (chains.rpt), must lie" >&2
    echo "beside each netlist." >&2
    fail "no level or netlist given"
fi
level=$1
shift
check="scan shift $level"
started=$(date +%s)

# Inputs
check_netlists "$level" "$@"
reports=()
for netlist in "$@"; do
    report=$(dirname "$netlist")/place.log
    if [ -e "$(dirname "$netlist")/chains.rpt" ]; then
        report=$(dirname "$netlist")/chains.rpt
    fi
    need "$report"
    reports+=(--report "$(module_of "$netlist")=$report")
done
run=$(run_folder "$level" "$@")
mkdir -p "$run"
rm -f "$run/chains.txt" "$run/trace.log" "$run/files.f" "$run/sim.log" "$run/result.log"
echo "scan shift of $level from $*, run folder $run"

# Trace the chains and compare them with the flow's report
echo "tracing the chains"
python3 tests/scan/scan_trace.py --top "$level" "${reports[@]}" --chains "$run/chains.txt" "$@" \
    | tee "$run/trace.log"
trace_status=${PIPESTATUS[0]}
need "$run/chains.txt"

# Simulate the shift
make_cells
define=
[ "$level" = sigchk_top ] && define=SCAN_TOP
write_list "$run/files.f" "$define" "$root/tests/scan/scan_shift_tb.sv" "$@"
simulate "$run/files.f" scan_shift_tb "$run/sim.log" "$limit" "+chains=$run/chains.txt"
grep -E '^(shifting|cycle) ' "$run/sim.log"

# Judge every chain
pll=
[ "$level" = sigchk_top ] && pll=--pll
python3 tests/scan/scan_result.py --chains "$run/chains.txt" --log "$run/sim.log" --status "$sim_status" \
    --trace-status "$trace_status" $pll | tee "$run/result.log"
result=${PIPESTATUS[0]}
seconds=$(( $(date +%s) - started ))
if [ "$result" -ne 0 ]; then
    fail "see $run/result.log and $run/sim.log ($seconds s)"
fi
echo "PASS $check: every chain shifted its pattern at the reported length ($seconds s, $NETLIST_SIM_NAME)"
