#!/usr/bin/env bash
# usage: run_checks.sh BRANCH... [--after TARGET BRANCH...]
# A branch is one argument of make targets, run in turn, and the branches run
# side by side. Branches after --after start once make TARGET has passed,
# which runs alongside the branches before it.
set -u

# parse
before=()
after=()
prerequisite=
while [ $# -gt 0 ]; do
    if [ "$1" = --after ]; then
        [ $# -ge 2 ] && [ -z "$prerequisite" ] || { echo "run_checks: one --after, with a target"; exit 2; }
        prerequisite=$2
        shift 2
    elif [ -n "$prerequisite" ]; then
        after+=("$1")
        shift
    else
        before+=("$1")
        shift
    fi
done
[ ${#before[@]} -gt 0 ] || [ ${#after[@]} -gt 0 ] || { echo "run_checks: no targets"; exit 2; }

logs=${CHECK_LOGS:-build/check_logs}
rm -rf "$logs" && mkdir -p "$logs" || exit 1

# one log and one status file per target, numbered in report order
order=()
declare -A log
number() {
    local branch target
    for branch in "$@"; do
        for target in $branch; do
            order+=("$target")
            log[$target]=$(printf '%s/%02d_%s' "$logs" ${#order[@]} "$target")
        done
    done
}
number "${before[@]}"
if [ -n "$prerequisite" ]; then
    order+=("$prerequisite")
    log[$prerequisite]=$(printf '%s/%02d_%s' "$logs" ${#order[@]} "$prerequisite")
    number "${after[@]}"
fi

run() {
    local start=$SECONDS verdict=passed status=0
    make --no-print-directory "$1" > "${log[$1]}.log" 2>&1 || { status=1; verdict=failed; }
    echo "$status $((SECONDS - start))" > "${log[$1]}.status"
    echo "$1 $verdict after $((SECONDS - start)) s"
}

run_branch() {
    local target
    for target in $1; do
        run "$target"
    done
}

# run
for branch in "${before[@]}"; do
    run_branch "$branch" &
done
if [ -n "$prerequisite" ]; then
    (
        run "$prerequisite"
        if [ "$(cut -d' ' -f1 "${log[$prerequisite]}.status")" = 0 ]; then
            for branch in "${after[@]}"; do
                run_branch "$branch" &
            done
            wait
        else
            for branch in "${after[@]}"; do
                for target in $branch; do
                    echo "not run, because make $prerequisite failed" > "${log[$target]}.log"
                    echo "1 0" > "${log[$target]}.status"
                done
            done
        fi
    ) &
fi
wait

# report in the order given; the prerequisite is shown but not counted
passed=0
failed=0
failures=()
for target in "${order[@]}"; do
    read -r status seconds 2>/dev/null < "${log[$target]}.status" || { status=1; seconds=0; }
    echo "=== make $target, $seconds s"
    cat "${log[$target]}.log" 2>/dev/null
    [ "$target" = "$prerequisite" ] && continue
    if [ "$status" = 0 ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        failures+=("$target")
    fi
done
[ "$failed" -eq 0 ] || echo "failed targets: ${failures[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
