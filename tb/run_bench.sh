#!/usr/bin/env bash
# Testbench runner
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BENCH_BUILD:-$root/build/tb}
design=$root/designs/sigchk_top.json
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
jobs=${BENCH_JOBS:-4}
sources=${BENCH_SOURCES:-$root}
mkdir -p "$build"

# Write the source list: design files, macro and cell models, then the bench
write_files() {
    python3 - "$root" "$design" "$sram" "$sources" > "$build/bench.f" <<'EOF'
import glob, json, os, sys
root, design, sram, sources = sys.argv[1:5]
sources = os.path.abspath(sources)
spec = json.load(open(design))
print("+define+FUNCTIONAL")
for pattern in spec["files"]:
    for path in sorted(glob.glob(os.path.join(sources, pattern))):
        print(path)
print(os.path.join(root, "views/pll130.v"))
for name in ("RM_IHPSG13_1P_core_behavioral_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist",
             "RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x16_c2_bm_bist",
             "RM_IHPSG13_1P_256x32_c2_bm_bist"):
    print(os.path.join(sram, name + ".v"))
for path in sorted(glob.glob(os.path.join(root, "tb/cells/*.v"))):
    print(path)
for path in ("tb/sigchk_model_pkg.sv", "tb/sigchk_isp_pkg.sv", "tb/sigchk_tb_if.sv", "tb/sigchk_test_pkg.sv",
             "tb/sigchk_tb.sv"):
    print(os.path.join(root, path))
EOF
    # The four-state check shares the design's sources
    grep -v '/tb/sigchk_' "$build/bench.f" > "$build/xcheck.f"
    echo "$root/tb/sigchk_xcheck_tb.sv" >> "$build/xcheck.f"
    echo "sources: $build/bench.f, $build/xcheck.f"
}

build_bench() {
    write_files
    echo "building the bench in $build/verilator"
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "$jobs" \
        --top-module sigchk_tb -f "$build/bench.f" \
        -Mdir "$build/verilator" -o sigchk_tb > "$build/build.log" 2>&1 || {
        grep -E '^%Error' "$build/build.log" | head -20
        echo "build failed, see $build/build.log"
        exit 1
    }
}

# Build the forcing bench, which wraps the bench and forces nets inside the design. The sign-off
# bench may not reach inside the design, so these runs stay out of its list.
build_forced() {
    write_files
    echo "building the forcing bench in $build/forced"
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "$jobs" \
        --top-module sigchk_force_tb -f "$build/bench.f" "$root/tb/sigchk_force_tb.sv" \
        -Mdir "$build/forced" -o sigchk_force_tb > "$build/forced.log" 2>&1 || {
        grep -E '^%Error' "$build/forced.log" | head -20
        echo "build failed, see $build/forced.log"
        exit 1
    }
}

run_bench() {
    build_bench
    local runs=("$@")
    if [ ${#runs[@]} -eq 0 ]; then
        mapfile -t runs < <(python3 -c "import json,sys; [print(p) for p in json.load(open(sys.argv[1]))['bench']['plusargs']]" "$design")
    fi
    run_list "$build/verilator/sigchk_tb" "$build/logs" "${runs[@]}"
}

run_forced() {
    build_forced
    local runs=("$@")
    if [ ${#runs[@]} -eq 0 ]; then
        runs=("+test=reset_skew" "+test=memory_reset" "+test=memory_pins")
    fi
    run_list "$build/forced/sigchk_force_tb" "$build/forced_logs" "${runs[@]}"
}

# Run each plusargs entry and judge it by its last line
run_list() {
    local binary=$1
    local logs=$2
    shift 2
    local runs=("$@")
    local failed=0
    local total=0
    mkdir -p "$logs"
    for plusargs in "${runs[@]}"; do
        local name
        name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g; s/[^A-Za-z0-9=,_.-]/_/g')
        local start end seconds verdict
        start=$(date +%s.%N)
        # shellcheck disable=SC2086
        (cd "$root" && "$binary" $plusargs +period_ns=10) > "$logs/$name.log" 2>&1 || true
        end=$(date +%s.%N)
        seconds=$(echo "$end - $start" | bc)
        total=$(echo "$total + $seconds" | bc)
        verdict=$(grep -v '^- ' "$logs/$name.log" | tail -1)
        if [ "$verdict" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$logs/$name.log"; then
            verdict="FAIL"
            failed=$((failed + 1))
        else
            verdict="PASS"
        fi
        printf '%-24s %-5s %6.2f s\n' "$name" "$verdict" "$seconds"
    done
    printf 'total %.2f s, %d failed\n' "$total" "$failed"
    [ "$failed" -eq 0 ]
}

run_model() {
    echo "building the model self-test in $build/model"
    verilator --binary -Wno-fatal -Wno-lint -Wno-style -j "$jobs" --top-module sigchk_model_test \
        "$root/tb/sigchk_model_pkg.sv" "$root/tb/sigchk_isp_pkg.sv" "$root/tb/sigchk_model_test.sv" \
        -Mdir "$build/model" -o sigchk_model_test > "$build/model.log" 2>&1
    "$build/model/sigchk_model_test" | tee "$build/model_run.log" | grep -v '^- '
    grep -q 'model self-test passed' "$build/model_run.log"
}

case "${1:-run}" in
    files) write_files ;;
    build) build_bench ;;
    run) shift || true; run_bench "$@" ;;
    forced) shift; run_forced "$@" ;;
    model) run_model ;;
    *)
        echo "usage: $0 files|build|run [RUN ...]|forced [RUN ...]|model" >&2
        echo "  files   write build/tb/bench.f and xcheck.f, the sources in simulator order" >&2
        echo "  build   build the bench in Verilator" >&2
        echo "  run     build, then run the named runs, by default every run of designs/sigchk_top.json" >&2
        echo "  forced  build the forcing bench, then run the named runs, by default reset_skew, memory_reset and memory_pins" >&2
        echo "  model   build and run the reference model's self-test" >&2
        echo "BENCH_SOURCES=DIR takes the design files from a copy of the tree in DIR" >&2
        exit 2
        ;;
esac
