#!/usr/bin/env bash
# usage: reset_xcheck.sh [rtl directory] [work directory]
set -u
cd "$(dirname "$0")/.."

rtl_dir=${1:-rtl}
work=${2:-build/reset_xcheck}
mkdir -p "$work"

for tool in iverilog vvp python3 timeout; do
    if ! command -v "$tool" > /dev/null; then
        echo "FAIL reset_xcheck: $tool not found"
        exit 1
    fi
done

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
primitives=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
sources=()
for file in $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'); do
    sources+=("$rtl_dir/${file#rtl/}")
done
models=(
    "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
    "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)
for file in "${sources[@]}" "${models[@]}" "$cells" "$primitives" tb/reset_xcheck_tb.sv; do
    if [ ! -f "$file" ]; then
        echo "FAIL reset_xcheck: missing $file"
        exit 1
    fi
done

# the kit's cell file is read as a library, so only the clock gate is elaborated
if ! iverilog -g2012 -DFUNCTIONAL -s reset_xcheck_tb -o "$work/reset_xcheck.vvp" \
    "${sources[@]}" "${models[@]}" "$primitives" -l "$cells" tb/reset_xcheck_tb.sv > "$work/compile.log" 2>&1; then
    grep -v "sorry: ifnone" "$work/compile.log" | head -40
    echo "FAIL reset_xcheck: compile error"
    exit 1
fi

timeout 300 vvp -n "$work/reset_xcheck.vvp" > "$work/sim.log" 2>&1
status=$?
grep -E '^(PASS|FAIL)' "$work/sim.log"

if [ $status -ne 0 ] || grep -q '^FAIL' "$work/sim.log" || ! grep -q '^PASS reset_xcheck' "$work/sim.log"; then
    [ $status -eq 124 ] && echo "FAIL reset_xcheck: simulation timed out"
    echo "FAIL reset_xcheck: see $work/sim.log"
    exit 1
fi
