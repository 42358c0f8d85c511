#!/bin/bash
# ============================================================================
# run_ci.sh : runs each CI step, in lanes, and counts the results
# ============================================================================
# Usage: run_ci.sh [--lane] [--after STEP[,STEP...]] NAME COMMAND ...
# Every step runs, even after a failure, so one landing shows every miss.
# Steps run in order, and each --lane starts a lane that runs beside the
# others. --after holds the next step until the steps named, declared
# before it, have ended.

set -u

log_dir="build/ci"
mkdir -p "$log_dir"

# The results of this run alone
status_dir=$(mktemp -d)
trap 'rm -rf "$status_dir"' EXIT

failed=0

# ============================================================================
# Steps
# ============================================================================

names=()
commands=()
lanes=()
afters=()
lane=0
lane_used=0
after=""

while [ $# -gt 0 ]; do
    case "$1" in
        --lane)
            if [ "$lane_used" -eq 1 ]; then
                lane=$((lane + 1))
                lane_used=0
            fi
            shift
            ;;
        --after)
            if [ $# -lt 2 ]; then
                echo "run_ci.sh: --after without steps" >&2
                failed=$((failed + 1))
                shift
                continue
            fi
            after="${2//,/ }"
            shift 2
            ;;
        *)
            if [ $# -lt 2 ]; then
                echo "run_ci.sh: odd argument count" >&2
                failed=$((failed + 1))
                shift
                continue
            fi
            name="$1"

            # A prerequisite must come earlier, so that no lane can wait on
            # itself.
            kept=""
            for prerequisite in $after; do
                if [[ " ${names[*]} " == *" $prerequisite "* ]]; then
                    kept="$kept $prerequisite"
                else
                    echo "run_ci.sh: $name waits for $prerequisite, which is not an earlier step" >&2
                    failed=$((failed + 1))
                fi
            done
            if [[ " ${names[*]} " == *" $name "* ]]; then
                echo "run_ci.sh: step $name is listed twice, and runs once" >&2
                failed=$((failed + 1))
                after=""
                shift 2
                continue
            fi

            names+=("$name")
            commands+=("$2")
            lanes+=("$lane")
            afters+=("$kept")
            lane_used=1
            after=""
            shift 2
            ;;
    esac
done

# ============================================================================
# Lanes
# ============================================================================

run_step() {
    local name="$1" command="$2" start status
    start=$(date +%s)
    echo "=== $name: $command"
    if bash -c "$command" > "$log_dir/$name.log" 2>&1; then
        status="PASS"
    else
        status="FAIL"
    fi
    echo "=== $name: $status in $(( $(date +%s) - start )) s"
    echo "$status" > "$status_dir/$name.new"
    mv "$status_dir/$name.new" "$status_dir/$name"
}

run_lane() {
    local lane="$1" index prerequisite
    for index in "${!names[@]}"; do
        if [ "${lanes[$index]}" != "$lane" ]; then
            continue
        fi
        for prerequisite in ${afters[$index]}; do
            while [ ! -e "$status_dir/$prerequisite" ]; do
                sleep 2
            done
        done
        run_step "${names[$index]}" "${commands[$index]}"
    done
}

# Each lane is a process group of its own, so that an interrupt can stop
# it: a background job without job control would ignore SIGINT, and so
# would every tool that it starts.
set -m
lane_groups=()
trap 'kill -TERM "${lane_groups[@]/#/-}" 2>/dev/null; exit 130' INT TERM
for lane_index in $(seq 0 "$lane"); do
    run_lane "$lane_index" &
    lane_groups+=("$!")
done
wait
set +m

# ============================================================================
# Results
# ============================================================================

passed=0
failures=""
for name in "${names[@]}"; do
    if [ "$(cat "$status_dir/$name" 2>/dev/null)" = "PASS" ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        failures="$failures $name"
    fi
done

# The last lines of each failed log, once every lane has ended
for name in $failures; do
    echo "=== $name: last lines of $log_dir/$name.log"
    tail -30 "$log_dir/$name.log" 2>/dev/null
done

if [ -n "$failures" ]; then
    echo "failed steps:$failures"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
