#!/usr/bin/env bash
# runs each CI step as a make target, lanes side by side and the steps of a
# lane in order, goes on after a failure, and closes with the plain pass/fail
# line
#   scripts/ci.sh STEP...
#   scripts/ci.sh --lane "[VARIABLE=value...] STEP[:NEEDED,...]..." --lane ...
set -u
cd "$(dirname "$0")/.." || exit 2

usage='usage: scripts/ci.sh STEP... | --lane "[VARIABLE=value...] STEP[:NEEDED,...]..."...'
lanes=()
if [ "${1:-}" = --lane ]; then
    while [ $# -gt 0 ]; do
        if [ "$1" != --lane ] || [ $# -lt 2 ]; then
            echo "$usage"
            exit 2
        fi
        lanes+=("$2")
        shift 2
    done
else
    lanes=("$*")
fi

# steps of each lane and what each waits for
steps=()
lane_steps=()
declare -A lane_of=() needs=()
for index in "${!lanes[@]}"; do
    lane_steps[index]=
    for word in ${lanes[index]}; do
        case $word in *=*) continue ;; esac
        step=${word%%:*}
        if [ -n "${lane_of[$step]:-}" ]; then
            echo "ci: step $step is listed twice"
            exit 2
        fi
        lane_of[$step]=$index
        needs[$step]=
        if [ "$word" != "$step" ]; then
            needs[$step]=${word#*:}
            needs[$step]=${needs[$step]//,/ }
        fi
        steps+=("$step")
        lane_steps[index]+=" $step"
    done
done
for step in "${steps[@]}"; do
    for need in ${needs[$step]}; do
        if [ -z "${lane_of[$need]:-}" ]; then
            echo "ci: step $step waits for $need, which no lane runs"
            exit 2
        fi
    done
done

# A lane that waits for a step queued behind its own waiter would never end,
# so the lanes are played through once before anything runs.
declare -A playable=()
progress=1
while [ "$progress" -eq 1 ]; do
    progress=0
    for index in "${!lanes[@]}"; do
        for step in ${lane_steps[index]}; do
            [ -n "${playable[$step]:-}" ] && continue
            for need in ${needs[$step]}; do
                [ -n "${playable[$need]:-}" ] || continue 3
            done
            playable[$step]=1
            progress=1
        done
    done
done
if [ "${#playable[@]}" -lt "${#steps[@]}" ]; then
    echo "ci: the lanes wait for each other's later steps"
    exit 2
fi

results=build/ci/results
mkdir -p build/ci
rm -rf "$results"
mkdir -p "$results"
for step in "${steps[@]}"; do
    rm -f "build/ci/$step.log"
done

# one lane's messages at a time
say() {
    flock build/ci/print.lock cat
}

record() {
    echo "$2" > "$results/$1.part"
    mv "$results/$1.part" "$results/$1"
}

run_lane() {
    local settings=() word step need reason start result
    for word in $1; do
        case $word in *=*) settings+=("$word"); continue ;; esac
        step=${word%%:*}

        reason=
        for need in ${needs[$step]}; do
            until [ -e "$results/$need" ]; do
                sleep 2
            done
            [ "$(cat "$results/$need")" = PASS ] || reason="${reason:+$reason, }$need failed"
        done
        if [ -n "$reason" ]; then
            echo "not run: $reason" > "build/ci/$step.log"
            echo "FAIL $step (not run: $reason)" | say
            record "$step" FAIL
            continue
        fi

        echo "=== $step" | say
        start=$(date +%s)
        if make --no-print-directory "${settings[@]}" "$step" > "build/ci/$step.log" 2>&1; then
            result=PASS
        else
            result=FAIL
        fi
        {
            [ "$result" = FAIL ] && tail -n 40 "build/ci/$step.log"
            echo "$result $step ($(( $(date +%s) - start )) s)"
        } | say
        record "$step" "$result"
    done
}

# A lane that ends early leaves its remaining steps failed, so that no other
# lane waits for them.
declare -A lane_of_process=()
for index in "${!lanes[@]}"; do
    run_lane "${lanes[index]}" &
    lane_of_process[$!]=$index
done
while [ "${#lane_of_process[@]}" -gt 0 ]; do
    ended=
    wait -n -p ended "${!lane_of_process[@]}"
    [ -n "$ended" ] || break
    for step in ${lane_steps[${lane_of_process[$ended]}]}; do
        if [ ! -e "$results/$step" ]; then
            echo "lane ended early" >> "build/ci/$step.log"
            echo "FAIL $step (lane ended early)" | say
            record "$step" FAIL
        fi
    done
    unset "lane_of_process[$ended]"
done

passed=0
failed=0
for step in "${steps[@]}"; do
    if [ "$(cat "$results/$step" 2> /dev/null)" = PASS ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        echo "failed: $step (log in build/ci/$step.log)"
    fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
