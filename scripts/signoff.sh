#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."
mkdir -p build/signoff-run

# BLOCK_VARIANT names another build of the block; SIGNOFF_PARTS picks some
# of the three parts (layout, signoff, own) where the others have run.
# The block is judged on its second ECO round (make eco2, FINAL_RESULTS in
# flow/block.mk); the fifth pass's tree needs no clock round.
variant=${BLOCK_VARIANT:-lanes${LANES:-6}}
final=${variant}_eco2
parts=" ${SIGNOFF_PARTS:-layout signoff own} "
results=$PWD/build/flow/results/asap7/bergamot_rdo/$final
status=build/signoff-run/status
: > "$status"
start=$(date +%s)

# THREADS
# Pinned per stage, so that a run repeats: the counts that built the
# fifth pass (runs/fifth_pass.rst). Placement on 8, the tree and global
# route on 12, detailed route on 10 (it peaks at about 44 GB there), each
# ECO round on 12, each sign-off run on 6.
place_cores=8
tree_cores=12
route_cores=10
eco_cores=12
signoff_cores=6

# One step: its log in build/signoff-run, its verdict in the status file.
# Steps in the parallel groups below write their own lines, so the counts
# are read from the file at the end.
step() {
    local name=$1
    shift
    local begin=$(date +%s)
    if "$@" > "build/signoff-run/$name.log" 2>&1; then
        echo "passed $name $(( $(date +%s) - begin ))" >> "$status"
        echo "== $name: passed"
    else
        echo "failed $name $(( $(date +%s) - begin ))" >> "$status"
        echo "== $name: failed"
        tail -15 "build/signoff-run/$name.log" | sed 's/^/   /'
    fi
    grep -E "^(PASS|FAIL|SIGNOFF|figures:)|^ +(fail|open) " "build/signoff-run/$name.log" | sed "s/^/   $name: /" || true
}

# LAYOUT
# The block to its final database (FINAL_RESULTS in flow/block.mk), which
# everything after it reads.
# A stage runs only while the ones before it passed: a failed stage leaves
# no database, and each later target would start the chain again at
# another thread count.
layout_step() {
    grep -q '^failed block' "$status" || step "$@"
}
if [[ $parts == *" layout "* ]]; then
    layout_step block-place make place BLOCK_VARIANT="$variant" BLOCK_CORES=$place_cores
    layout_step block-grt make grt BLOCK_VARIANT="$variant" BLOCK_CORES=$tree_cores
    layout_step block-route make finish BLOCK_VARIANT="$variant" BLOCK_CORES=$route_cores
    layout_step block-eco make eco2 BLOCK_VARIANT="$variant" BLOCK_CORES=$eco_cores
    if grep -q '^failed block' "$status"; then
        echo "signoff: the layout failed at $(grep '^failed block' "$status" | head -1 | cut -d' ' -f2); nothing after it ran"
        exit 1
    fi
fi

# THREE GROUPS SIDE BY SIDE
# a: the block's sign-off.
# b: the views, the column on them, the column's sign-off and the checks
#    that read the views or the column.
# c: the own scripts that read only the block.
group_a() {
    if [[ $parts == *" signoff "* ]]; then
        step signoff-block signoff run signoff/bergamot_rdo.toml -j $signoff_cores -D block_stage="$final" --out build/signoff/bergamot_rdo
    fi
}
group_b() {
    if [[ $parts == *" layout "* ]]; then
        step views make block-views BLOCK_VIEW_RESULTS="$results"
        step column make column-final BLOCK_VIEW_RESULTS="$results"
    fi
    if [[ $parts == *" signoff "* ]]; then
        step signoff-column signoff run signoff/rdo_column.toml -j $signoff_cores -D block_stage="$final" --out build/signoff/rdo_column
    fi
    if [[ $parts == *" own "* ]]; then
        step check-twins make check-twins
        step check-twins-negative make check-twins-negative
        step compare-views make compare-views VIEW_DB="$results/6_final.odb"
        step compare-views-negative make compare-views-negative VIEW_DB="$results/6_final.odb"
        step flat-timing make flat-timing BLOCK_VIEW_RESULTS="$results"
        step flat-timing-negative make flat-timing-negative BLOCK_VIEW_RESULTS="$results"
    fi
}
group_c() {
    if [[ $parts == *" own "* ]]; then
        local on_final="BLOCK_VARIANT=$final"
        step clock-tree make clock-tree $on_final CLOCK_STAGE=6_final
        step clock-tree-negative make clock-tree-negative $on_final CLOCK_STAGE=6_final
        step check-floorplan make check-floorplan BLOCK_VARIANT="$variant" PLACED_DB="$results/6_final.odb"
        step check-flow make check-flow $on_final CHECK_STAGE=6_final
        step slvt-share make slvt-share $on_final SLVT_STAGE=6_final
        step scan-shift make scan-shift SCAN_DB="$results/6_final.odb"
        step scan-shift-negative make scan-shift-negative SCAN_DB="$results/6_final.odb"
        step fourstate make fourstate
        step fourstate-negative make fourstate-negative
    fi
}
group_a &
group_b &
group_c &
wait

# HAND-OFF
# The set that chip integration receives, from the database and the
# sign-off runs above, and its checks.
if [[ $parts == *" own "* ]]; then
    step handoff make handoff
    step handoff-check make handoff-check
    step handoff-check-negative make handoff-check-negative
fi

passed=$(grep -c '^passed ' "$status")
failed=$(grep -c '^failed ' "$status")
echo "signoff: $passed passed, $failed failed in $(( ($(date +%s) - start) / 60 )) min"
sed 's/^/   /' "$status"
[ "$failed" -eq 0 ] || { echo "failed steps: $(grep '^failed ' "$status" | cut -d' ' -f2 | tr '\n' ' ')"; exit 1; }
