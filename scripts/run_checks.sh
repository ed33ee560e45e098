#!/usr/bin/env bash
# runs each make target given, goes on after a failure, and ends with one summary line
passed=0
failed=0
failures=()
for target in "$@"; do
    echo "=== make $target"
    if make --no-print-directory "$target"; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        failures+=("$target")
    fi
done
[ "$failed" -eq 0 ] || echo "failed targets: ${failures[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
