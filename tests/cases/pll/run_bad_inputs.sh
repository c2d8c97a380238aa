#!/usr/bin/env bash
# PLL check on bad copies of the routed top
set -u
cd "$(dirname "$0")/../../.."

out=${PLL_TEST_OUT:-build/check_pll_bad}
jobs=${NUM_CORES:-4}
mkdir -p "$out"
passed=0
failed=0

# Make a copy with one script, check it, and compare the check's FAIL lines with the expected one
run_case() {
    local name=$1 script=$2 expected=$3
    shift 3
    local copy=$out/$name.odb log=$out/$name.log
    echo "pll test: $name, copy by $script"
    if ! env "$@" PLL_TEST_COPY="$copy" make -s --no-print-directory script LEVEL=sigchk_top \
            SCRIPT="$script" NUM_CORES="$jobs" > "$out/$name.edit.log" 2>&1; then
        echo "pll test: $name FAILED, the edit stopped (see $out/$name.edit.log)"
        failed=$((failed + 1))
        return
    fi
    grep -E '^(moving|added|joined|drew|wrote) ' "$out/$name.edit.log" | sed 's/^/    /'
    CHECK_DB=$copy make -s --no-print-directory script LEVEL=sigchk_top SCRIPT=flow/check_pll.tcl \
        NUM_CORES="$jobs" > "$log" 2>&1
    local status=$?
    grep -E '^(FAIL|PASS)' "$log" | sed 's/^/    /'
    if [ "$expected" = PASS ]; then
        if [ $status -eq 0 ] && grep -q '^PASS: ' "$log"; then
            echo "pll test: $name passed (the check passes)"
            passed=$((passed + 1))
        else
            echo "pll test: $name FAILED, the check should pass (exit $status)"
            failed=$((failed + 1))
        fi
    elif [ $status -ne 0 ] && grep -qE "^FAIL: $expected" "$log"; then
        echo "pll test: $name passed (the check fails on: $expected)"
        passed=$((passed + 1))
    else
        echo "pll test: $name FAILED, no line 'FAIL: $expected' (exit $status)"
        failed=$((failed + 1))
    fi
}

run_case unchanged tests/cases/pll/unchanged.tcl PASS
run_case keepout_cell tests/cases/pll/keepout_cell.tcl "PLL keep-out holds no cell \(1 found"
run_case route_across tests/cases/pll/route_across.tcl "no route crosses the PLL body or keep-out below TopMetal2 \(1 shapes"
for supply in VDDA VSSA; do
    run_case supply_pin_$supply tests/cases/pll/supply_pin.tcl "$supply reaches u_pll/$supply and 1 other pins" PLL_TEST_SUPPLY=$supply
    run_case supply_grid_$supply tests/cases/pll/supply_grid.tcl "$supply's [0-9]+ shapes touch no other net" PLL_TEST_SUPPLY=$supply
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
