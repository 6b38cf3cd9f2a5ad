#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci

passed=0
open=0
failed=0
failures=""

record() {
    local name=$1
    local verdict=$2
    case $verdict in
        passed) passed=$((passed + 1)) ;;
        open) open=$((open + 1)) ;;
        *) failed=$((failed + 1)); failures="$failures $name" ;;
    esac
    echo "   $verdict"
}

step() {
    local name=$1
    shift
    echo "== $name"
    if "$@" > "build/ci/$name.log" 2>&1; then
        record "$name" passed
    else
        record "$name" failed
        tail -25 "build/ci/$name.log" | sed 's/^/   /'
    fi
    grep -E "^(PASS|FAIL|OPEN|SIGNOFF|figures:)|^ +(fail|open) " "build/ci/$name.log" | sed 's/^/   /' || true
}

# An own check that fails only on items listed in signoff/pending, as
# SCRIPT.ITEM, is open. A crash or an unlisted item fails.
own_check() {
    local name=$1
    local script=$2
    shift 2
    echo "== $name"
    if "$@" > "build/ci/$name.log" 2>&1; then
        record "$name" passed
    else
        local items
        items=$(grep -oE "^FAIL [a-z_]+:" "build/ci/$name.log" | sed -E 's/^FAIL ([a-z_]+):/\1/' | sort -u)
        local verdict=open
        [ -n "$items" ] || verdict=failed
        for item in $items; do
            grep -qE "^$script\.$item " signoff/pending || verdict=failed
        done
        record "$name" $verdict
        tail -25 "build/ci/$name.log" | sed 's/^/   /'
    fi
    grep -E "^(PASS|FAIL) " "build/ci/$name.log" | sed 's/^/   /' || true
}

CHECK_ARGS="BLOCK_VARIANT=ci CHECK_STAGE=3_place PLACED_STAGE=3_place SLVT_STAGE=3_place"

# The benches and mutants need only the sources and one core each, so they
# run beside the flow, which is mostly single-threaded until placement.
( step bench make bench-ci > build/ci/bench.summary 2>&1; echo "$passed $failed" > build/ci/bench.count ) &
bench_job=$!

step place make place BLOCK_VARIANT=ci CI_PLACEMENT=1
own_check check-flow check_flow make check-flow $CHECK_ARGS
own_check check-floorplan check_floorplan make check-floorplan $CHECK_ARGS
step check-floorplan-negative make check-floorplan-negative $CHECK_ARGS
own_check slvt-share slvt_share make slvt-share $CHECK_ARGS
step early make early-ci BLOCK_VARIANT=ci
step fourstate make fourstate
step fourstate-negative make fourstate-negative
step dct-assert-negative make dct-assert-negative

wait $bench_job
cat build/ci/bench.summary
if [ -f build/ci/bench.count ]; then
    read -r bench_passed bench_failed < build/ci/bench.count
    passed=$((passed + bench_passed))
    failed=$((failed + bench_failed))
    [ "$bench_failed" -eq 0 ] || failures="$failures bench"
else
    failed=$((failed + 1))
    failures="$failures bench"
fi

echo "ci: $passed passed, $failed failed, $open open"
[ "$failed" -eq 0 ] || { echo "failed steps:$failures"; exit 1; }
