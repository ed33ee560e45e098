#!/usr/bin/env bash
# usage: review_bench.sh [rtl directory] [work directory] [test ...]
set -u
cd "$(dirname "$0")/.."

rtl_dir=${1:-rtl}
work=${2:-build/review}
if [ $# -ge 2 ]; then shift 2; else shift $#; fi
tests=("$@")
if [ ${#tests[@]} -eq 0 ]; then
    tests=(distance stall residual output far pic_stage core_reset reg_reset)
fi
mkdir -p "$work"

for tool in iverilog vvp python3 timeout; do
    if ! command -v "$tool" > /dev/null; then
        echo "FAIL review_bench: $tool not found"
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
for file in "${sources[@]}" "${models[@]}" "$cells" "$primitives" tb/review_tb.sv; do
    if [ ! -f "$file" ]; then
        echo "FAIL review_bench: missing $file"
        exit 1
    fi
done
for name in review_chain_444 review_chain_420 review_far_444 review_far_420 review_marker review_above_right; do
    if [ ! -f "tests/cases/$name/header.hex" ]; then
        echo "FAIL review_bench: missing case $name"
        exit 1
    fi
done

# the kit's cell file is read as a library, so only the clock gate is elaborated
if ! iverilog -g2012 -DFUNCTIONAL -s review_tb -o "$work/review.vvp" \
    "${sources[@]}" "${models[@]}" "$primitives" -l "$cells" tb/review_tb.sv > "$work/compile.log" 2>&1; then
    grep -v "sorry: ifnone" "$work/compile.log" | head -40
    echo "FAIL review_bench: compile error"
    exit 1
fi

status=0
for name in "${tests[@]}"; do
    timeout 1200 vvp -n "$work/review.vvp" +test="$name" +seed=7 > "$work/$name.log" 2>&1
    code=$?
    grep -E '^(REVIEW|FIGURE|case |luma |chroma |same-edge|residual |output |core reset|START|marker |above-right |review_)' \
        "$work/$name.log" | head -60
    if [ $code -ne 0 ] || ! grep -q "^REVIEW PASS $name" "$work/$name.log"; then
        [ $code -eq 124 ] && echo "REVIEW FAIL $name: simulation timed out"
        echo "FAIL review_bench $name: see $work/$name.log"
        status=1
    fi
done
exit $status
