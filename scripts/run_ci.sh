#!/bin/bash
# ============================================================================
# run_ci.sh : runs each CI step and counts the results
# ============================================================================
# Usage: run_ci.sh NAME COMMAND [NAME COMMAND ...]
# Every step runs, even after a failure, so one landing shows every miss.

set -u

log_dir="build/ci"
mkdir -p "$log_dir"

passed=0
failed=0
failures=""

while [ $# -ge 2 ]; do
    name="$1"
    command="$2"
    shift 2

    start=$(date +%s)
    echo "=== $name: $command"
    if bash -c "$command" > "$log_dir/$name.log" 2>&1; then
        status="PASS"
        passed=$((passed + 1))
    else
        status="FAIL"
        failed=$((failed + 1))
        failures="$failures $name"
        tail -30 "$log_dir/$name.log"
    fi
    echo "=== $name: $status in $(( $(date +%s) - start )) s"
done

if [ $# -ne 0 ]; then
    echo "run_ci.sh: odd argument count" >&2
    failed=$((failed + 1))
fi

if [ -n "$failures" ]; then
    echo "failed steps:$failures"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
