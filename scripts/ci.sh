#!/usr/bin/env bash
# Checks of every landing
set -u
cd "$(dirname "$0")/.."

levels="sigchk_cam sigchk_top"
passed=0
failed=0
failures=""

# Run one step, counting it as passed or failed
step() {
    local name=$1
    shift
    echo "ci: $name"
    if "$@"; then
        passed=$((passed + 1))
        echo "ci: $name passed"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "ci: $name FAILED"
    fi
}

# Judge the sign-off verdict line of a run
verdict() {
    local log=$1
    shift
    "$@" 2>&1 | tee "$log"
    local status=${PIPESTATUS[0]}
    if [ "$status" -ne 0 ]; then
        return 1
    fi
    tail -1 "$log" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

# Run steps in the background with their output in a log, and count them when they end
background=()
start_step() {
    local name=$1
    shift
    echo "ci: $name, started in the background, log in build/ci/$(echo "$name" | tr ' ' '_').step.log"
    "$@" > "build/ci/$(echo "$name" | tr ' ' '_').step.log" 2>&1 &
    background+=("$!:$name")
}

wait_steps() {
    local entry
    for entry in "${background[@]}"; do
        local pid=${entry%%:*}
        local name=${entry#*:}
        if wait "$pid"; then
            passed=$((passed + 1))
            echo "ci: $name passed"
        else
            failed=$((failed + 1))
            failures="$failures $name"
            echo "ci: $name FAILED"
        fi
        grep -E '^(PASS|FAIL|OPEN|ERROR|SIGNOFF) ' "build/ci/$(echo "$name" | tr ' ' '_').step.log" || true
    done
    background=()
}

mkdir -p build/ci

# Function checks on the sources, beside the flow
start_step "sigchk_cam function" \
    signoff run signoff/sigchk_cam.toml -j 3 --only lock,design,bench,coverage,mutants --out build/ci/sigchk_cam.function
start_step "sigchk_top function" \
    signoff run signoff/sigchk_top.toml -j 4 --only lock,design,bench,coverage,mutants --out build/ci/sigchk_top.function

# Control outputs known after reset, in four-state simulation, and the partition runs at 32 bins
step "four-state check" make xcheck
step "partition bench at 32 bins" make bench-bins32
step "top forcing bench" make bench-forced

# Flow at full size, with the floorplan and scan checks
step "flow" make ci-flow NUM_CORES=5

# Constraints and taps on each placed level
for level in $levels; do
    if [ -f build/$level/placed.def ]; then
        step "$level early" verdict build/ci/$level.early.log \
            signoff run signoff/$level.toml --early build/$level/placed.def --out build/ci/$level.early
    else
        step "$level early" false
    fi
done

# Scan shift through every chain, and the control outputs after reset, on the routed netlists
step "scan shift" make scan-shift NETLIST=final.v
step "netlist four-state check" make xcheck-netlist NETLIST=final.v
step "memory write pins" make memory-writes NETLIST=final.v

# Last netlist of the flow against the RTL
for level in $levels; do
    step "$level equivalence" make equiv LEVEL=$level
done

wait_steps

if [ -n "$failures" ]; then
    echo "ci: failed:$failures"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
