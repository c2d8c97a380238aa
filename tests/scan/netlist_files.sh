# Shared steps of the netlist simulations

sram_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
srams="RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist
       RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist"

# Stop with a FAIL line naming the check
fail() {
    echo "FAIL $check: $*"
    exit 1
}

# Fail on any input that is missing or empty
need() {
    local file
    for file in "$@"; do
        [ -s "$file" ] || fail "missing file $file"
    done
}

# Name of the first module in a netlist
module_of() {
    sed -n 's/^module[[:space:]]\+\([A-Za-z_][A-Za-z0-9_$]*\).*/\1/p' "$1" | head -1
}

# Check the level's netlists: the level itself, and at the top also the partition
check_netlists() {
    local level=$1
    shift
    need "$@"
    case $level in
        sigchk_cam)
            [ $# -eq 1 ] || fail "sigchk_cam takes one netlist, got $#"
            [ "$(module_of "$1")" = sigchk_cam ] || fail "$1 does not hold sigchk_cam"
            ;;
        sigchk_top)
            [ $# -eq 2 ] || fail "sigchk_top takes the top's netlist and the partition's, got $#"
            [ "$(module_of "$1")" = sigchk_top ] || fail "$1 does not hold sigchk_top"
            [ "$(module_of "$2")" = sigchk_cam ] || fail "$2 does not hold sigchk_cam"
            ;;
        *)
            fail "unknown level $level, expected sigchk_cam or sigchk_top"
            ;;
    esac
}

# Folder of one run, named after the level's netlists
run_folder() {
    local level=$1
    shift
    local netlist tag=
    for netlist in "$@"; do
        tag=${tag:+${tag}__}$(realpath -s --relative-to="$root/build" "$netlist" | sed 's/\.v$//; s#\.\./##g; s#[/.]#_#g')
    done
    [ "${NETLIST_SIM:-four-state}" = two-state ] && tag=${tag}_two_state
    echo "$sim_build/$level/$tag"
}

# Build the Liberty cell models once
make_cells() {
    echo "writing cell models to $sim_build/cells.v"
    make -s -f tools/scan_sim.mk netlist-cells SIM_BUILD="$sim_build" > "$sim_build/cells.log" 2>&1 \
        || { tail -5 "$sim_build/cells.log"; fail "cell models could not be written"; }
    need "$sim_build/cells.v"
}

# Write the simulator's file list: defines, cells, macros, netlists, testbench
write_list() {
    local list=$1 define=$2 testbench=$3
    shift 3
    local name
    need "$root/tb/cells/sg13g2_slgcp_1.v" "$root/views/pll130.v" "$testbench"
    {
        echo "+define+FUNCTIONAL"
        [ -n "$define" ] && echo "+define+$define"
        echo "$sim_build/cells.v"
        echo "$root/tb/cells/sg13g2_slgcp_1.v"
        echo "$root/views/pll130.v"
        for name in $srams; do
            need "$sram_models/$name.v"
            echo "$sram_models/$name.v"
        done
        for name in "$@"; do
            realpath "$name"
        done
        echo "$testbench"
    } > "$list"
}

# Run one simulation through make, with a time limit; sets sim_status
simulate() {
    local list=$1 top=$2 log=$3 limit=$4 args=$5
    local target=netlist-sim
    [ "${NETLIST_SIM:-four-state}" = two-state ] && target=netlist-verilate
    echo "simulating $top ($NETLIST_SIM_NAME), log in $log"
    timeout -k 10 "$limit" make -s -f tools/scan_sim.mk "$target" SIM_BUILD="$sim_build" SIM_FILES="$list" \
        SIM_TOP="$top" SIM_DIR="$(dirname "$log")/two_state" SIM_ARGS="$args" > "$log" 2>&1
    sim_status=$?
    if [ $sim_status -eq 124 ] || [ $sim_status -eq 137 ]; then
        fail "time-out after $limit s, see $log"
    fi
}

NETLIST_SIM_NAME=${NETLIST_SIM:-four-state}
