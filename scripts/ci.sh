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

CHECK_ARGS="CHECK_STAGE=3_3_place_gp PLACED_STAGE=3_3_place_gp SLVT_STAGE=3_3_place_gp"

step bench make bench-ci
step place make place-gp
own_check check-flow check_flow make check-flow $CHECK_ARGS
own_check check-floorplan check_floorplan make check-floorplan $CHECK_ARGS
step check-floorplan-negative make check-floorplan-negative $CHECK_ARGS
own_check slvt-share slvt_share make slvt-share $CHECK_ARGS
step early make early-ci
step fourstate make fourstate
step fourstate-negative make fourstate-negative
step scan-shift make scan-shift SCAN_DB="$PWD/build/flow/results/asap7/bergamot_rdo/lanes6/3_3_place_gp.odb"
step scan-shift-negative make scan-shift-negative SCAN_DB="$PWD/build/flow/results/asap7/bergamot_rdo/lanes6/3_3_place_gp.odb"

echo "ci: $passed passed, $failed failed, $open open"
[ "$failed" -eq 0 ] || { echo "failed steps:$failures"; exit 1; }
