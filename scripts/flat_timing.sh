#!/usr/bin/env bash
# Flat timing across both levels
set -u
cd "$(dirname "$0")/.."

usage() {
    cat <<'EOF'
Usage: scripts/flat_timing.sh [options]

  --signoff DIR            take both netlists and SPEF folders from the sign-off output DIR
                           (DIR/LEVEL/layout/final.v and DIR/LEVEL/parasitics/CORNER.spef)
  --top-netlist FILE       netlist of sigchk_top (default build/sigchk_top/placed.v)
  --partition-netlist FILE netlist of sigchk_cam (default build/sigchk_cam/placed.v)
  --top-spef DIR           folder of the top's SPEF files (default: none)
  --partition-spef DIR     folder of the partition's SPEF files (default: none)
                           A corner's file is CORNER.spef, final_CORNER.spef, or named after
                           the cell corner (slow_1p08V_125C.spef), or typical.spef for typ.
  --sdc DIR                folder of LEVEL.MODE.sdc (default constraints)
  --instances "NAMES"      partition copies that take the partition's SPEF (default: every copy)
  --modes "NAMES"          default "func shift"
  --corners "NAMES"        default "slow typ fast"
  --out DIR                default build/flat_timing
  --threads N              default 1
  --fault-output-delay NS  output delay of fault_cam[3:0] and fault_any counted from the clk_chk
                           edge at u_pll/CLK (default \$FLAT_FAULT_OUTPUT_DELAY, else 3.1)
EOF
}

top=sigchk_top
partition=sigchk_cam
top_netlist=build/$top/placed.v
partition_netlist=build/$partition/placed.v
top_spef=""
partition_spef=""
sdc=constraints
instances=""
modes="func shift"
corners="slow typ fast"
out=build/flat_timing
threads=1
source_budget=${FLAT_FAULT_OUTPUT_DELAY:-3.1}

while [ $# -gt 0 ]; do
    case $1 in
        --signoff)
            top_netlist=$2/$top/layout/final.v
            partition_netlist=$2/$partition/layout/final.v
            top_spef=$2/$top/parasitics
            partition_spef=$2/$partition/parasitics
            shift 2 ;;
        --top-netlist) top_netlist=$2; shift 2 ;;
        --partition-netlist) partition_netlist=$2; shift 2 ;;
        --top-spef) top_spef=$2; shift 2 ;;
        --partition-spef) partition_spef=$2; shift 2 ;;
        --sdc) sdc=$2; shift 2 ;;
        --instances) instances=$2; shift 2 ;;
        --modes) modes=$2; shift 2 ;;
        --corners) corners=$2; shift 2 ;;
        --out) out=$2; shift 2 ;;
        --threads) threads=$2; shift 2 ;;
        --fault-output-delay) source_budget=$2; shift 2 ;;
        -h|--help) usage; exit 0 ;;
        *) echo "flat timing: unknown option $1" >&2; usage >&2; exit 2 ;;
    esac
done

# Take the timer from the tools include unless the caller gives it
if [ -z "${FLAT_TIMING_TIMER:-}" ]; then
    FLAT_TIMING_TIMER=$(make -s --no-print-directory -f tools/flat_timing.mk \
        --eval 'timer: ; @echo $(FLAT_TIMING_TIMER)' timer)
fi

# Corners of the kit's cells and memories
declare -A cell_corner=([slow]=slow_1p08V_125C [typ]=typ_1p20V_25C [fast]=fast_1p32V_m40C)
declare -A memory_corner=([slow]=slow_1p08V_125C [typ]=typ_1p20V_25C [fast]=fast_1p32V_m55C)
cell_lib_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2/lib
memory_lib_dir=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/lib

mkdir -p "$out"
summary=$out/summary.txt
: > "$summary"

# Find a corner's SPEF in a folder, named after the corner or after its cell corner
find_spef() {
    local folder=$1 corner=$2 name
    for name in $corner final_$corner ${cell_corner[$corner]:-} $([ "$corner" = typ ] && echo typical); do
        if [ -f "$folder/$name.spef" ]; then
            echo "$folder/$name.spef"
            return
        fi
    done
    echo "$folder/$corner.spef"
}

# Add one line to the summary
note() {
    echo "$*" >> "$summary"
    echo "flat timing: $*"
}

# Find the memories that the netlists instantiate
memories=""
for netlist in "$top_netlist" "$partition_netlist"; do
    if [ -f "$netlist" ]; then
        memories="$memories $(grep -ohE '^\s*RM_IHPSG13_1P_[A-Za-z0-9_]+' "$netlist" | tr -d ' ')"
    fi
done
memories=$(echo $memories | tr ' ' '\n' | sort -u)

# Refuse parasitics of one level alone, which would time the other with none
if { [ -n "$top_spef" ] && [ -z "$partition_spef" ]; } || { [ -z "$top_spef" ] && [ -n "$partition_spef" ]; }; then
    note "parasitics given for one level only FAIL"
    modes=""
fi

for mode in $modes; do
    for corner in $corners; do
        run=$out/$mode/$corner
        rm -rf "$run"
        mkdir -p "$run"

        # Gather this session's files
        liberty="$cell_lib_dir/sg13g2_stdcell_${cell_corner[$corner]:-unknown}.lib"
        for memory in $memories; do
            liberty="$liberty $memory_lib_dir/${memory}_${memory_corner[$corner]:-unknown}.lib"
        done
        liberty="$liberty views/pll130_$corner.lib"
        top_sdc=$sdc/$top.$mode.sdc
        partition_sdc=$sdc/$partition.$mode.sdc
        top_spef_file=""
        partition_spef_file=""
        if [ -n "$top_spef" ]; then
            top_spef_file=$(find_spef "$top_spef" "$corner")
        fi
        if [ -n "$partition_spef" ]; then
            partition_spef_file=$(find_spef "$partition_spef" "$corner")
        fi

        # Check that every file is there
        missing=0
        for file in $liberty "$top_netlist" "$partition_netlist" "$top_sdc" "$partition_sdc" $top_spef_file $partition_spef_file; do
            if [ ! -s "$file" ]; then
                note "$mode $corner missing $file FAIL"
                missing=1
            fi
        done
        if [ -z "$memories" ]; then
            note "$mode $corner memories none found in the netlists FAIL"
        fi
        if [ $missing -ne 0 ]; then
            continue
        fi

        echo "flat timing: $mode $corner, log in $run/flat_timing.log"
        start=$(date +%s%N)
        FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_OUT=$run FLAT_THREADS=$threads \
            FLAT_LIBERTY="$liberty" FLAT_TOP=$top FLAT_PARTITION=$partition \
            FLAT_TOP_NETLIST=$top_netlist FLAT_PARTITION_NETLIST=$partition_netlist \
            FLAT_TOP_SDC=$top_sdc FLAT_PARTITION_SDC=$partition_sdc \
            FLAT_TOP_SPEF=$top_spef_file FLAT_PARTITION_SPEF=$partition_spef_file \
            FLAT_INSTANCES="$instances" FLAT_CLOCK=clk_chk FLAT_INSERTION_LIMIT=5.1 \
            FLAT_SOURCE_PORTS="fault_cam[*] fault_any" FLAT_SOURCE_OUTPUT_DELAY=$source_budget \
            $FLAT_TIMING_TIMER flow/flat_timing.tcl > "$run/flat_timing.log" 2>&1
        status=$?
        milliseconds=$((($(date +%s%N) - start) / 1000000))

        # Take the session's figures, or fail it
        if [ $status -ne 0 ]; then
            note "$mode $corner timer stopped with exit $status, see $run/flat_timing.log FAIL"
            grep -E '^(Error|\[ERROR)' "$run/flat_timing.log" | head -3 | sed 's/^/    /'
        elif ! grep -qx "$mode $corner complete" "$run/summary.txt" 2>/dev/null; then
            note "$mode $corner summary incomplete, see $run/flat_timing.log FAIL"
        else
            grep -vx "$mode $corner complete" "$run/summary.txt" >> "$summary"
        fi
        note "$mode $corner run_time_s $((milliseconds / 1000)).$((milliseconds % 1000 / 100))"
    done
done

# Judge the whole run
failures=$(grep -c ' FAIL$' "$summary")
figures=$(wc -l < "$summary")
if [ "$failures" -eq 0 ] && [ "$figures" -gt 0 ]; then
    echo "PASS ($figures lines)" >> "$summary"
else
    echo "FAIL ($failures of $figures lines fail)" >> "$summary"
fi
echo "flat timing: summary in $summary"
tail -1 "$summary"
tail -1 "$summary" | grep -q '^PASS'
