#!/usr/bin/env bash
# usage: prove_align_f1_shift.sh [work directory]
set -u
cd "$(dirname "$0")/../.."

work=${1:-build/proofs/align_f1_shift}
proofs=tests/proofs
rm -rf "$work" && mkdir -p "$work"

for tool in yosys sby python3; do
    if ! command -v "$tool" > /dev/null; then
        echo "FAIL align_f1_shift: $tool not found"
        exit 1
    fi
done

cp rtl/ibc_align.sv rtl/ibc_clock_gate.sv "$proofs/gate_cell.v" "$proofs/align_f1_shift_miter.sv" "$work/"

# the sign-off mutant: f1_shift loads in every cycle, not only after a luma issue
# the bad case: f1_shift loads the shift with bit 0 inverted, which must be found
python3 - "$work" <<'PYTHON'
import pathlib
import sys

work = pathlib.Path(sys.argv[1])
source = (work / "ibc_align.sv").read_text().replace("module ibc_align (", "module ibc_align_mutant (", 1)
held = "      if (luma_issue) begin\n        f1_half <= luma_half;\n        f1_parity <= luma_parity;\n        f1_shift <= luma_shift;\n"
if source.count(held) != 1:
    raise SystemExit("FAIL align_f1_shift: the f1_shift load is not found in rtl/ibc_align.sv")
every_cycle = "      f1_shift <= luma_shift;\n      if (luma_issue) begin\n        f1_half <= luma_half;\n        f1_parity <= luma_parity;\n"
inverted = held.replace("f1_shift <= luma_shift;", "f1_shift <= luma_shift ^ 2'd1;")
(work / "mutant").mkdir()
(work / "bad").mkdir()
(work / "mutant" / "ibc_align_mutant.sv").write_text(source.replace(held, every_cycle))
(work / "bad" / "ibc_align_mutant.sv").write_text(source.replace(held, inverted))
PYTHON
[ $? -eq 0 ] || exit 1

# The clock gate cell is kept as a box and each gated register becomes a
# register with its gate's enable, so the proof runs on one clock. The mutant
# is proved by induction, and the bad case must fail a bounded check of 8 cycles.
prove() {
    local case=$1
    local mode=$2
    local depth=$3
    local dir=$work/$case
    if ! yosys -q -l "$dir/read.log" -p "read_slang $work/gate_cell.v $work/ibc_clock_gate.sv $work/ibc_align.sv \
            $dir/ibc_align_mutant.sv $work/align_f1_shift_miter.sv --top align_f1_shift_miter; \
            hierarchy -top align_f1_shift_miter; proc; flatten; opt_clean; write_json $dir/miter.json" > /dev/null 2>&1; then
        echo "FAIL align_f1_shift: yosys could not read the $case miter, see $dir/read.log"
        return 2
    fi
    python3 $proofs/enable_gates.py "$dir/miter.json" "$dir/miter_enabled.json" > "$dir/enable_gates.log" || return 2
    cat > "$dir/proof.sby" <<SBY
[options]
mode $mode
depth $depth

[engines]
smtbmc yices

[script]
read_json miter_enabled.json
prep -top align_f1_shift_miter

[files]
miter_enabled.json
SBY
    (cd "$dir" && timeout 3600 sby -f proof.sby > sby.log 2>&1)
    grep -q "DONE (PASS" "$dir/sby.log" && return 0
    grep -q "DONE (FAIL" "$dir/sby.log" && return 1
    return 2
}

prove mutant prove 2
mutant=$?
prove bad bmc 8
bad=$?
grep -h "registers moved" "$work"/mutant/enable_gates.log
grep -h "summary" "$work"/mutant/sby.log

if [ $mutant -eq 0 ] && [ $bad -eq 1 ]; then
    echo "PASS align_f1_shift: the mutant equals ibc_align at its outputs, and the bad case was told apart"
    exit 0
fi
[ $mutant -ne 0 ] && echo "FAIL align_f1_shift: the mutant proof did not pass, see $work/mutant/sby.log"
[ $bad -ne 1 ] && echo "FAIL align_f1_shift: the bad case was not told apart, see $work/bad/sby.log"
exit 1
