#!/usr/bin/env bash
# usage: scan_shift_sim.sh <placed .odb or netlist .v> [work directory]
set -u
cd "$(dirname "$0")/.."

design=${1:?placed database or netlist}
work=${2:-build/scan_shift}
mkdir -p "$work"

for tool in openroad iverilog vvp timeout; do
    if ! command -v "$tool" > /dev/null; then
        echo "FAIL scan_shift: $tool not found"
        exit 1
    fi
done

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cell_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
models=(
    "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
    "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$cell_dir/sg13g2_udp.v"
)
for file in "$design" "${models[@]}" "$cell_dir/sg13g2_stdcell.v" tb/scan_shift_flop.sv tb/scan_shift_tb.sv; do
    if [ ! -f "$file" ]; then
        echo "FAIL scan_shift: missing $file"
        exit 1
    fi
done

# netlist
if [ "${design##*.}" = odb ]; then
    netlist=$work/placed.v
    printf 'read_db %s\nwrite_verilog %s\n' "$design" "$netlist" > "$work/write_netlist.tcl"
    if ! openroad -no_splash -threads 4 -exit "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 || [ ! -s "$netlist" ]; then
        tail -20 "$work/write_netlist.log"
        echo "FAIL scan_shift: netlist not written from $design"
        exit 1
    fi
else
    netlist=$design
fi

# kit cells without the scan flops
awk '/^module sg13g2_sdfrbpq_[12] /{skip = 1} !skip; skip && /^endmodule/{skip = 0}' \
    "$cell_dir/sg13g2_stdcell.v" > "$work/cells.v"

flops=$(grep -c '^ *sg13g2_sdf' "$netlist")
if [ "$flops" -eq 0 ]; then
    echo "FAIL scan_shift: no scan flops in $netlist"
    exit 1
fi
if grep '^ *sg13g2_sdf' "$netlist" | grep -qv '^ *sg13g2_sdfrbpq_[12] '; then
    echo "FAIL scan_shift: the netlist has scan flops other than sg13g2_sdfrbpq_1 and _2, which the bench does not model"
    exit 1
fi

# simulation
if ! iverilog -g2012 -DFUNCTIONAL -s scan_shift_tb -o "$work/scan_shift.vvp" \
    tb/scan_shift_tb.sv tb/scan_shift_flop.sv "$netlist" "${models[@]}" \
    -l "$work/cells.v" > "$work/compile.log" 2>&1; then
    grep -v "sorry:" "$work/compile.log" | head -40
    echo "FAIL scan_shift: compile error"
    exit 1
fi

timeout 1800 vvp -n "$work/scan_shift.vvp" +flops="$flops" > "$work/sim.log" 2>&1
status=$?
grep -E '^(PASS|FAIL)' "$work/sim.log"

if [ $status -ne 0 ] || grep -q '^FAIL' "$work/sim.log" || ! grep -q '^PASS scan_shift' "$work/sim.log"; then
    [ $status -eq 124 ] && echo "FAIL scan_shift: simulation timed out"
    echo "FAIL scan_shift: see $work/sim.log"
    exit 1
fi
