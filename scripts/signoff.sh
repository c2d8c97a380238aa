#!/usr/bin/env bash
# Whole sign-off: both levels from their sources to GDS, the own checks and the sign-off runs
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=""

# Count one step as passed or failed
count() {
    local name=$1
    local status=$2
    if [ "$status" -eq 0 ]; then
        passed=$((passed + 1))
        echo "signoff: $name passed"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "signoff: $name FAILED"
    fi
}

# Run one step
step() {
    local name=$1
    shift
    echo "signoff: $name"
    "$@"
    count "$name" $?
}

# Run one sign-off configuration into its own folder. Only SIGNOFF PASS on the last line passes:
# OPEN, PARTIAL, FAIL and ERROR all fail the step.
verdict() {
    local log=$1
    shift
    "$@" >"$log" 2>&1
    local status=$?
    tail -n 1 "$log"
    [ "$status" -eq 0 ] && tail -n 1 "$log" | grep -Eq '^SIGNOFF PASS( |$)'
}

# Run the normal and the release sign-off of one level side by side, as two steps. The top's
# runs read the partition's normal run in build/signoff, so each level's pair ends before the next.
level_pair() {
    local level=$1
    echo "signoff: $level sign-off and $level release sign-off, side by side"
    verdict build/signoff/$level.log \
        signoff run signoff/$level.toml -j "${SIGNOFF_CORES:-8}" --out build/signoff/$level &
    local normal=$!
    verdict build/signoff_release/$level.log \
        signoff run signoff/$level.toml --release -j "${RELEASE_CORES:-7}" --out build/signoff_release/$level &
    local release=$!
    wait $normal
    count "$level sign-off" $?
    wait $release
    count "$level release sign-off" $?
}

mkdir -p build/signoff build/signoff_release

# Both levels to GDS, with the floorplan, scan and PLL checks
step "flow" make ci-flow

# Project's own checks
step "partition bench at 32 bins" make bench-bins32
step "top forcing bench" make bench-forced
step "flat timing" make flat-timing
step "fill timing estimate" make fill-timing
step "scan shift" make scan-shift NETLIST=final.v
step "netlist four-state check" make xcheck-netlist NETLIST=final.v
step "memory write pins" make memory-writes NETLIST=final.v
step "sigchk_cam equivalence" make equiv LEVEL=sigchk_cam
step "sigchk_top equivalence" make equiv LEVEL=sigchk_top

# Sign-off runs, the partition first
for level in sigchk_cam sigchk_top; do
    level_pair $level
done

if [ -n "$failures" ]; then
    echo "signoff: failed:$failures"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
