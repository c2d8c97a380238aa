#!/usr/bin/env bash
# Own LVS of the top with the kit's KLayout deck
set -u
cd "$(dirname "$0")/.."

usage() {
    cat <<'EOF'
Usage: scripts/own_lvs.sh [options]

  --gds FILE               routed top (default build/sigchk_top/final.gds)
  --top-netlist FILE       default build/sigchk_top/final.v
  --partition-netlist FILE default build/sigchk_cam/final.v
  --partition-lef FILE     default build/sigchk_cam/sigchk_cam.lef
  --partition MODE         black-box (default) or compare
  --out DIR                default build/own_lvs
  --timeout SECONDS        default 3600
  --memory-gb N            address-space limit of the deck (default 16)
EOF
}

gds=build/sigchk_top/final.gds
top_netlist=build/sigchk_top/final.v
partition_netlist=build/sigchk_cam/final.v
partition_lef=build/sigchk_cam/sigchk_cam.lef
partition=black-box
out=build/own_lvs
timeout_s=3600
memory_gb=16

while [ $# -gt 0 ]; do
    case $1 in
        --gds) gds=$2; shift 2 ;;
        --top-netlist) top_netlist=$2; shift 2 ;;
        --partition-netlist) partition_netlist=$2; shift 2 ;;
        --partition-lef) partition_lef=$2; shift 2 ;;
        --partition) partition=$2; shift 2 ;;
        --out) out=$2; shift 2 ;;
        --timeout) timeout_s=$2; shift 2 ;;
        --memory-gb) memory_gb=$2; shift 2 ;;
        -h|--help) usage; exit 0 ;;
        *) echo "own lvs: unknown option $1" >&2; usage >&2; exit 2 ;;
    esac
done

result() {
    echo "own lvs: $1"
    echo "$1" > "$out/result"
    [ "$1" = PASS ] && exit 0
    exit 1
}

mkdir -p "$out"
rm -f "$out/result"

# Check the kit and the inputs
kit=${PDK_ROOT:-}/ihp-sg13g2
deck=$kit/libs.tech/klayout/tech/lvs/run_lvs.py
cell_cdl=$kit/libs.ref/sg13g2_stdcell/cdl/sg13g2_stdcell.cdl
sram_dir=$kit/libs.ref/sg13g2_sram
for file in "$deck" "$cell_cdl" "$gds" "$top_netlist" "$partition_netlist" "$partition_lef" views/pll130.lef; do
    [ -f "$file" ] || { echo "own lvs: missing $file" >&2; result "FAIL (missing input)"; }
done
command -v klayout > /dev/null || { echo "own lvs: klayout not found" >&2; result "FAIL (no klayout)"; }
case $partition in
    black-box) partition_flag=--partition-black-box ;;
    compare) partition_flag= ;;
    *) echo "own lvs: --partition takes black-box or compare" >&2; exit 2 ;;
esac

# Black-box the memories, the PLL and, by default, the partition, and write the netlist
echo "own lvs: preparing $gds with the partition as $partition"
python3 scripts/own_lvs.py prepare --gds "$gds" --gds-out "$out/sigchk_top.gds" \
    --top-netlist "$top_netlist" --partition-netlist "$partition_netlist" \
    --netlist-out "$out/sigchk_top.cdl" --cell-cdl "$cell_cdl" --sram-dir "$sram_dir" \
    --pll-lef views/pll130.lef --partition-lef "$partition_lef" $partition_flag \
    || result "FAIL (preparation)"

# Run the kit's deck in deep mode. It sets no thread count, so KLayout runs on one thread.
# The address-space limit turns a run-away deck into a crash, which fails the check.
# The time-out sends KILL, because KLayout defers TERM in long steps and outlived the deck's wrapper.
echo "own lvs: running the kit's deck, log in $out/deck.log"
rm -rf "$out/run"
start=$(date +%s)
(
    ulimit -v $((memory_gb * 1024 * 1024))
    exec /usr/bin/time -v timeout --signal=KILL "$timeout_s" python3 "$deck" --layout="$out/sigchk_top.gds" \
        --netlist="$out/sigchk_top.cdl" --topcell=sigchk_top --run_mode=deep --run_dir="$out/run"
) > "$out/deck.log" 2>&1
status=$?
echo "own lvs: deck exit status $status after $(( $(date +%s) - start )) s"
grep -E "Elapsed \(wall|Maximum resident" "$out/deck.log" | sed 's/^\s*/own lvs: /'
[ $status -eq 0 ] || result "FAIL (deck exit status $status)"

# Pass only on the deck's own match line, with no mismatch line beside it
log=$out/run/sigchk_top.log
[ -f "$log" ] || result "FAIL (no deck log)"
[ -f "$out/run/sigchk_top.lvsdb" ] && python3 scripts/own_lvs.py report "$out/run/sigchk_top.lvsdb" | tee "$out/report.txt"
if grep -q "ERROR : Netlists don't match" "$log"; then
    result FAIL
fi
grep -q "Congratulations! Netlists match." "$log" || result "FAIL (no comparison result)"
result PASS
