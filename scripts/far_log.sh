#!/usr/bin/env bash
# usage: far_log.sh [rtl directory] [work directory] [plusarg ...]
set -u
cd "$(dirname "$0")/.."

rtl_dir=${1:-rtl}
work=${2:-build/far_log}
if [ $# -ge 2 ]; then shift 2; else shift $#; fi
mkdir -p "$work"

for tool in iverilog vvp timeout; do
    if ! command -v "$tool" > /dev/null; then
        echo "FAIL far_log: $tool not found"
        exit 1
    fi
done

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
primitives=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
sources=(
    "$rtl_dir/ibc_clock_gate.sv"
    "$rtl_dir/ibc_sram_1p.sv"
    "$rtl_dir/ibc_far.sv"
)
models=(
    "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)
for file in "${sources[@]}" "${models[@]}" "$cells" "$primitives" tb/far_log_tb.sv; do
    if [ ! -f "$file" ]; then
        echo "FAIL far_log: missing $file"
        exit 1
    fi
done

# the kit's cell file is read as a library, so only the clock gate is elaborated
if ! iverilog -g2012 -DFUNCTIONAL -s far_log_tb -o "$work/far_log.vvp" \
    "${sources[@]}" "${models[@]}" "$primitives" -l "$cells" tb/far_log_tb.sv > "$work/compile.log" 2>&1; then
    grep -v "sorry: ifnone" "$work/compile.log" | head -40
    echo "FAIL far_log: compile error"
    exit 1
fi

timeout 120 vvp -n "$work/far_log.vvp" "$@" > "$work/sim.log" 2>&1
status=$?
grep -E '^(far_log|ERROR|PASS|FAIL)' "$work/sim.log"

if [ $status -ne 0 ] || ! grep -q '^PASS far_log' "$work/sim.log"; then
    [ $status -eq 124 ] && echo "FAIL far_log: simulation timed out"
    echo "FAIL far_log: see $work/sim.log"
    exit 1
fi
