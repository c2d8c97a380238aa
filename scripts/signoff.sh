#!/usr/bin/env bash
# Whole sign-off of both levels
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=""

# Run one step, counting it as passed or failed
step() {
    local name=$1
    shift
    echo "signoff: $name"
    if "$@"; then
        passed=$((passed + 1))
        echo "signoff: $name passed"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "signoff: $name FAILED"
    fi
}

# Pass only on the verdict line of a whole run
verdict() {
    local log=$1
    shift
    "$@" 2>&1 | tee "$log"
    [ "${PIPESTATUS[0]}" -eq 0 ] && tail -1 "$log" | grep -Eq '^SIGNOFF (PASS|OPEN)'
}

mkdir -p build/signoff

# Both levels to GDS, with the floorplan, scan and PLL checks
step "flow" make ci-flow

# Project's own checks of the routed levels
step "flat timing" make flat-timing
step "scan shift" make scan-shift NETLIST=final.v
step "netlist four-state check" make xcheck-netlist NETLIST=final.v
for level in sigchk_cam sigchk_top; do
    step "$level equivalence" make equiv LEVEL=$level
done

# Sign-off runs, the partition first, since the top reads its run
for level in sigchk_cam sigchk_top; do
    step "$level sign-off" verdict build/signoff/$level.log \
        signoff run signoff/$level.toml -j "${SIGNOFF_CORES:-4}" --out build/signoff/$level
done

if [ -n "$failures" ]; then
    echo "signoff: failed:$failures"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
