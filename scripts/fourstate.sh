#!/usr/bin/env bash
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
work=${FOURSTATE_WORK:-$root/build/fourstate}
defines=${FOURSTATE_DEFINES:-}

fail() {
    echo "FAIL fourstate: $*"
    exit 1
}

for tool in iverilog vvp python3; do
    command -v "$tool" >/dev/null || fail "$tool is not installed"
done
mkdir -p "$work"
cd "$root"
files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/bergamot_rdo.json)

# BUILD
# Icarus warns that constant selects in always_comb blocks make the block
# sensitive to the whole vector. That changes no result.
iverilog -g2012 -gsupported-assertions $defines -o "$work/sim" -s fourstate_tb \
    $files tb/models/*.sv tb/fourstate_tb.sv > "$work/compile.log" 2>&1 ||
    { grep -v sorry "$work/compile.log" | tail -20; fail "iverilog failed, see $work/compile.log"; }

# RUN
status=0
timeout 600 vvp -n "$work/sim" > "$work/run.log" 2>&1 || status=$?
grep -E '^(FAIL|FOURSTATE)' "$work/run.log" | head -40 || true
assertions=$(grep -c '^ERROR' "$work/run.log" || true)
if [ "$assertions" -gt 0 ]; then
    grep -A1 '^ERROR' "$work/run.log" | head -6
    echo "FAIL fourstate: $assertions assertion failures"
fi
[ "$status" -eq 0 ] || fail "vvp stopped with status $status"
if [ "$assertions" -gt 0 ] || grep -q '^FAIL' "$work/run.log" || ! grep -q '^FOURSTATE PASS' "$work/run.log"; then
    fail "an output was unknown after reset, see $work/run.log"
fi
echo "PASS fourstate: no control output unknown after reset"
