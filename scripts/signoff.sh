#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."
mkdir -p build/signoff-run

# BLOCK_VARIANT names another build of the block; SIGNOFF_PARTS picks some
# of the three parts (layout, signoff, own) where the others have run.
variant=${BLOCK_VARIANT:-lanes${LANES:-6}}
eco=${variant}_eco3
parts=" ${SIGNOFF_PARTS:-layout signoff own} "
results=$PWD/build/flow/results/asap7/bergamot_rdo/$eco
passed=0
failed=0
failures=""

step() {
    local name=$1
    shift
    echo "== $name"
    if "$@" > "build/signoff-run/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "   passed"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "   failed"
        tail -15 "build/signoff-run/$name.log" | sed 's/^/   /'
    fi
    grep -E "^(PASS|FAIL|SIGNOFF|figures:)|^ +(fail|open) " "build/signoff-run/$name.log" | sed 's/^/   /' || true
}

# LAYOUT
if [[ $parts == *" layout "* ]]; then
step block make eco3 BLOCK_VARIANT="$variant"
step views make block-views BLOCK_VIEW_RESULTS="$results"
step column make column-final BLOCK_VIEW_RESULTS="$results"
fi

# SIGN-OFF
if [[ $parts == *" signoff "* ]]; then
step signoff-block signoff run signoff/bergamot_rdo.toml -D block_stage="$eco" --out build/signoff/bergamot_rdo
step signoff-column signoff run signoff/rdo_column.toml -D block_stage="$eco" --out build/signoff/rdo_column
fi

# OWN SCRIPTS
if [[ $parts == *" own "* ]]; then
on_final="BLOCK_VARIANT=$eco"
step clock-tree make clock-tree $on_final CLOCK_STAGE=6_final
step clock-tree-negative make clock-tree-negative $on_final CLOCK_STAGE=6_final
step scan-shift make scan-shift SCAN_DB="$results/6_final.odb"
step scan-shift-negative make scan-shift-negative SCAN_DB="$results/6_final.odb"
step fourstate make fourstate
step fourstate-negative make fourstate-negative
step compare-views make compare-views VIEW_DB="$results/6_final.odb"
step compare-views-negative make compare-views-negative VIEW_DB="$results/6_final.odb"
step check-twins make check-twins
step check-twins-negative make check-twins-negative
step flat-timing make flat-timing FLAT_BLOCK_NETLIST="$results/6_final.v" FLAT_BLOCK_SPEF="$results/6_final.spef"
step flat-timing-negative make flat-timing-negative FLAT_BLOCK_NETLIST="$results/6_final.v"
step slvt-share make slvt-share $on_final SLVT_STAGE=6_final
step check-floorplan make check-floorplan BLOCK_VARIANT="$variant" PLACED_DB="$results/6_final.odb"
step check-flow make check-flow $on_final CHECK_STAGE=6_final
fi

echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ] || { echo "failed steps:$failures"; exit 1; }
