#!/usr/bin/env bash
# runs each CI step, counts them, and fails if any step failed
set -u
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "== $name"
    if "$@"; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "== $name FAILED"
    fi
}

for entry in "$@"; do
    step "$entry" make --no-print-directory "$entry"
done

for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
test "$failed" -eq 0
