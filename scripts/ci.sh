#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci

passed=0
failed=0
failures=""

step() {
    local name=$1
    shift
    echo "== $name"
    if "$@" > "build/ci/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "   passed"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "   FAILED, last lines of build/ci/$name.log:"
        tail -25 "build/ci/$name.log" | sed 's/^/   /'
    fi
    grep -E "^(PASS|FAIL|OPEN|SIGNOFF|figures:)|^ +(fail|open) " "build/ci/$name.log" | sed 's/^/   /' || true
}

step bench make bench-ci
step flow make flow-ci
step early make early-ci

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ] || { echo "failed steps:$failures"; exit 1; }
