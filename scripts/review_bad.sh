#!/usr/bin/env bash
# usage: review_bad.sh [work directory]
# each copy of the RTL below carries one fault that a review test is meant to catch, and
# that test must fail on it
set -u
cd "$(dirname "$0")/.."

work=${1:-build/review_bad}
mkdir -p "$work"

# name, file, sed expression, test
faults=(
    "scoreboard_short|ibc_walk.sv|495s/slot < 6/slot < 5/|distance"
    "enable_ungated|ibc_walk.sv|s/= {2{issue \&\& candidate_need_window/= {2{candidate_valid \&\& candidate_need_window/|stall"
    "bank_use_ignored|ibc_walk.sv|s/\(candidate_need_window .*}}\) \& bank_use;/\1;/|collision"
    "residual_short|ibc_walk.sv|535,536s/residual_next > /residual_next >= /|residual"
    "buffer_short|ibc_walk.sv|531s/+ {3'b0, flight_valid_q\[4\]}/+ 4'd0/|output"
    "far_short|ibc_walk.sv|/assign far_next/s/ - {3'b0, f1_pops}//|far"
    "ends_at_stage|lubeck_ibc.sv|s/pic_ctu_done <= pic_valid \&\& pic_ready \&\& pic_ctu_end;/pic_ctu_done <= stage_pic_valid \&\& stage_pic_ready \&\& stage_pic_data[117];/|pic_stage"
    "stage_not_reset|lubeck_ibc.sv|/u_pic_stage (/,/rst_n_sync/s/\.rst_n(rst_n_sync)/.rst_n(1'b1)/|core_reset"
    "size_not_reset|ibc_regs.sv|109d|reg_reset"
)

status=0
for fault in "${faults[@]}"; do
    IFS='|' read -r name file expression test <<< "$fault"
    rm -rf "${work:?}/$name" && mkdir -p "$work/$name/rtl"
    cp rtl/*.sv "$work/$name/rtl/"
    sed -i "$expression" "$work/$name/rtl/$file"
    if cmp -s "rtl/$file" "$work/$name/rtl/$file"; then
        echo "FAIL review_bad $name: the fault was not applied"
        status=1
        continue
    fi
    if bash scripts/review_bench.sh "$work/$name/rtl" "$work/$name" "$test" > "$work/$name/bench.log" 2>&1; then
        echo "FAIL review_bad $name: test $test passed RTL with the fault"
        status=1
    elif grep -q "compile error" "$work/$name/bench.log"; then
        echo "FAIL review_bad $name: the faulty RTL did not compile"
        status=1
    else
        echo "pass review_bad $name: test $test failed, as it must ($(grep -m1 '^REVIEW FAIL' "$work/$name/$test.log"))"
    fi
done
exit $status
