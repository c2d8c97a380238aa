#!/usr/bin/env bash
# Partition testbench runner
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
bins=${BENCH_BINS:-8}
sources=${BENCH_SOURCES:-$root}
build=${BENCH_BUILD:-$root/build/cam_tb_bins$bins}
jobs=${BENCH_JOBS:-4}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

if [ $# -eq 0 ]; then
    echo "usage: $0 RUN ..." >&2
    echo "  builds the partition bench and runs each RUN, a test name or a comma-separated list" >&2
    echo "BENCH_BINS=N builds the partition and the model at N bins (default 8)" >&2
    echo "BENCH_SOURCES=DIR takes rtl/lib and rtl/cam from a copy of the tree in DIR" >&2
    exit 2
fi

# Copy the partition's sources. The bench does not override parameters, so another bin count
# is set as the default of the copy's top.
mkdir -p "$build"
rm -rf "$build/rtl"
mkdir -p "$build/rtl"
cp -r "$sources/rtl/lib" "$sources/rtl/cam" "$build/rtl/"
if [ "$bins" != 8 ]; then
    sed -i "s/^    parameter BINS = 8\$/    parameter BINS = $bins/" "$build/rtl/cam/sigchk_cam.v"
    if ! grep -q "^    parameter BINS = $bins\$" "$build/rtl/cam/sigchk_cam.v"; then
        echo "cannot set BINS = $bins in $build/rtl/cam/sigchk_cam.v" >&2
        exit 1
    fi
fi
echo "sources from $sources at BINS = $bins ($(git -C "$sources" rev-parse --short HEAD 2>/dev/null || echo 'no commit'))"

# Build the bench
echo "building the bench in $build/obj"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j "$jobs" \
    -DFUNCTIONAL -DSIGCHK_BINS="$bins" --x-initial unique --x-assign unique \
    --top-module sigchk_cam_tb -Mdir "$build/obj" -o bench \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_512x16_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
    "$build"/rtl/lib/*.v "$build"/rtl/cam/*.v "$root"/tb/cells/*.v \
    "$root/tb/sigchk_model_pkg.sv" "$root/tb/sigchk_isp_pkg.sv" "$root/tb/sigchk_cam_tb.sv" \
    > "$build/build.log" 2>&1 || {
    grep -E '^%Error' "$build/build.log" | head -20
    echo "build failed, see $build/build.log"
    exit 1
}

# Run each test as sign-off does, from the root with the pixel clock's period last
failed=0
mkdir -p "$build/logs"
for name in "$@"; do
    log="$build/logs/$name.log"
    start=$(date +%s.%N)
    (cd "$root" && "$build/obj/bench" +verilator+seed+1 "+test=$name" +period_ns=10) > "$log" 2>&1 || true
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    verdict=$(grep -v '^- ' "$log" | tail -1)
    if [ "$verdict" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$log"; then
        verdict=FAIL
        failed=$((failed + 1))
    else
        verdict=PASS
    fi
    printf '%-40s %-5s %6.2f s  %s\n' "$name" "$verdict" "$seconds" "$log"
done
echo "$failed of $# runs failed"
[ "$failed" -eq 0 ]
