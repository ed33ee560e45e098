#!/usr/bin/env bash
# usage: chroma_ages.sh RTL_DIR WORK_DIR TEST...
# A test is one run's plusargs, quoted, e.g. "+test=chroma420 +flow=random +seed=3".
set -u
cd "$(dirname "$0")/.."

rtl_dir=$1
work=$2
shift 2
[ $# -gt 0 ] || { echo "FAIL chroma_ages: no test named"; exit 1; }
rm -rf "$work" && mkdir -p "$work"

for tool in verilator python3 timeout; do
    if ! command -v "$tool" > /dev/null; then
        echo "FAIL chroma_ages: $tool not found"
        exit 1
    fi
done

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=(
    "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
    "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    tb/sg13g2_slgcp_model.v
)
sources=()
for file in $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'); do
    sources+=("$rtl_dir/$(basename "$file")")
done
for file in "${models[@]}" "${sources[@]}" tb/lubeck_ibc_tb.sv; do
    if [ ! -f "$file" ]; then
        echo "FAIL chroma_ages: missing $file"
        exit 1
    fi
done

# build
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= -DCHROMA_ORDER_AGES \
    --x-initial unique --x-assign unique --top-module lubeck_ibc_tb -o bench --Mdir "$work/obj" -j 4 -O1 \
    "${models[@]}" "${sources[@]}" tb/lubeck_ibc_tb.sv > "$work/build.log" 2>&1; then
    tail -30 "$work/build.log"
    echo "FAIL chroma_ages: build error"
    exit 1
fi

# runs
status=0
index=0
for test in "$@"; do
    index=$((index + 1))
    log=$work/run_$index.log
    # shellcheck disable=SC2086
    timeout 300 "$work/obj/bench" $test > "$log" 2>&1
    code=$?
    ages=$(grep -m1 '^chroma order ages:' "$log")
    if [ $code -eq 0 ] && [ -n "$ages" ] && grep -q '^BENCH PASS' "$log"; then
        echo "PASS chroma_ages $test: ${ages#chroma order ages: }"
    else
        [ $code -eq 124 ] && echo "FAIL chroma_ages $test: timed out"
        grep -m5 -E 'BENCH FAIL|chroma reader' "$log"
        echo "FAIL chroma_ages $test: see $log"
        status=1
    fi
done
exit $status
