#!/bin/bash
# ----------------------------------------------------------------------------
# ci.sh: the landing checks, run by make ci
# ----------------------------------------------------------------------------

set -u
cd "$(dirname "$0")/.."

OUT=build/ci
mkdir -p $OUT
rm -f $OUT/*.result $OUT/*.skipped

# ---- Step runner -------------------------------------------------------------
step() {
    local name=$1
    shift
    local log=$OUT/$name.log
    local start=$SECONDS
    if "$@" > $log 2>&1; then
        echo "PASS $name ($((SECONDS - start)) s)" > $OUT/$name.result
    else
        echo "FAIL $name ($((SECONDS - start)) s), see $log" > $OUT/$name.result
        tail -15 $log | sed "s/^/  $name: /"
    fi
    cat $OUT/$name.result
}

# ---- Function group ----------------------------------------------------------
function_group() {
    step model_tests     python3 -m pytest model -q
    step unit_benches    make unit-benches CPUS=8-11
    step unit_faults     make test-unit-benches CPUS=8-11
    step locator_probe   make locator-probe THREADS=2 CPUS=8-11
    step locator_fault   make test-locator-probe THREADS=2 CPUS=8-11
    step bank_a_clock    make test-deep-lane-bench-bank-a-clock THREADS=1 CPUS=8-11
    step read_spacing    make read-spacing CPUS=8-11
    step spacing_fault   make test-read-spacing CPUS=8-11
    step lock            signoff lock
    step lane_function   signoff run signoff/tiac_lane.toml --only lock,design,bench,coverage,mutants --out $OUT/lane_function
    step top_function    signoff run signoff/tiac_top.toml -D lane_views=build/flow/tiac_lane/abstract --only lock,design,bench,coverage,mutants,faults --out $OUT/top_function
    lockstep_group
}

# ---- Lock-step group -----------------------------------------------------------
# The bench builds release 1.4.1's lane from its commit, which a shallow
# checkout does not hold. Its steps are then not run and counted as skipped.
lockstep_group() {
    local base
    base=$(make -s lockstep-base 2> /dev/null)
    if [ -z "$base" ] || git rev-parse -q --verify "$base^{commit}" > /dev/null 2>&1; then
        step lane_lockstep   make lane-lockstep THREADS=1 CPUS=8-11
        step lockstep_fault  make test-lane-lockstep THREADS=1 CPUS=8-11
        step lockstep_sum_c  make test-lockstep-sum-c THREADS=1 CPUS=8-11
        step lockstep_clamp  make test-lockstep-clamp-flag THREADS=1 CPUS=8-11
    else
        echo "lane_lockstep, lockstep_fault, lockstep_sum_c, lockstep_clamp" > $OUT/lockstep.skipped
        echo "SKIP lane_lockstep, lockstep_fault, lockstep_sum_c and lockstep_clamp not run: commit $base is not in this checkout (shallow clone)"
    fi
    deep_lockstep_group
}

# The deep lane's bench builds release 1.5's lane in the same way.
deep_lockstep_group() {
    local base
    base=$(make -s deep-lockstep-base 2> /dev/null)
    if [ -z "$base" ] || git rev-parse -q --verify "$base^{commit}" > /dev/null 2>&1; then
        step deep_lockstep              make deep-lockstep THREADS=1 CPUS=8-11
        step deep_lockstep_gain         make test-deep-lockstep THREADS=1 CPUS=8-11
        step deep_lockstep_clamp        make test-deep-lockstep-clamp-flag THREADS=1 CPUS=8-11
        step deep_lockstep_bank_b       make test-deep-lockstep-bank-b THREADS=1 CPUS=8-11
        step deep_lockstep_complete     make test-deep-lockstep-complete THREADS=1 CPUS=8-11
        step deep_lockstep_bank_a_clock make test-deep-lockstep-bank-a-clock THREADS=1 CPUS=8-11
    else
        echo "deep_lockstep, deep_lockstep_gain, deep_lockstep_clamp, deep_lockstep_bank_b, deep_lockstep_complete," \
             "deep_lockstep_bank_a_clock" \
            > $OUT/deep_lockstep.skipped
        echo "SKIP deep_lockstep and its five fault steps not run: commit $base is not in this checkout (shallow clone)"
    fi
}

# ---- Flow group ----------------------------------------------------------------
flow_group() {
    step lane_flow       make ci-flow THREADS=8 CPUS=0-7
    step floorplan_fault make test-check-floorplan THREADS=8 CPUS=0-7
    step lane_early      signoff run signoff/tiac_lane.toml --early build/flow/tiac_lane/placed.def --out $OUT/lane_early
    step top_synth       make top-synth THREADS=8 CPUS=0-7
    step outline         make top-outline THREADS=8 CPUS=0-7
    step outline_rules   make test-outline
    step sync_ends       make test-sync-ends THREADS=8 CPUS=0-7
    step top_early       signoff run signoff/tiac_top.toml -D lane_views=build/flow/tiac_lane/abstract --early build/flow/tiac_top/synth.v --out $OUT/top_early
    step reset_xcheck    make xcheck-early
    step xcheck_fault    make test-xcheck
    step s1_latch        make s1-latch-check
    step s1_latch_fault  make test-s1-latch-check
    derivative_flow
}

# ---- Derivative ----------------------------------------------------------------
# The derivative's outline takes the engine lane's logic density from the
# engine's macro floorplan, so its flow steps follow the engine's.
derivative_flow() {
    step deep_lane_flow       make VARIANT=deep ci-flow THREADS=8 CPUS=0-7
    step deep_floorplan_fault make VARIANT=deep test-check-floorplan THREADS=8 CPUS=0-7
    step deep_clock_pin_fault make VARIANT=deep test-clock-pin THREADS=8 CPUS=0-7
    step flat_verdict_fault   make test-flat-verdict
    step hold_limits_fault    make test-hold-limits
    step tree_gaps_fault      make test-tree-gaps
    step deep_tree_gaps_fault make VARIANT=deep test-tree-gaps
    step deep_lane_outline    make VARIANT=deep lane-outline THREADS=8 CPUS=0-7
    step deep_lane_early      signoff run signoff/tiac_deep_lane.toml --early build/flow/tiac_deep_lane/placed.def --out $OUT/deep_lane_early
    step deep_top_synth       make VARIANT=deep top-synth THREADS=8 CPUS=0-7
    step deep_top_outline     make VARIANT=deep top-outline THREADS=8 CPUS=0-7
    step deep_sync_ends       make VARIANT=deep test-sync-ends THREADS=8 CPUS=0-7
    step deep_top_early       signoff run signoff/tiac_deep_top.toml -D lane_views=build/flow/tiac_deep_lane/abstract --early build/flow/tiac_deep_top/synth.v --out $OUT/deep_top_early
}

derivative_function() {
    step deep_lane_function   signoff run signoff/tiac_deep_lane.toml --only lock,design,bench,coverage,mutants,faults --out $OUT/deep_lane_function
    step deep_top_function    signoff run signoff/tiac_deep_top.toml -D lane_views=build/flow/tiac_deep_lane/abstract --only lock,design,bench,coverage,mutants --out $OUT/deep_top_function
}

function_group &
flow_group &
derivative_function &
wait

# ---- Summary -------------------------------------------------------------------
passed=$(grep -l "^PASS" $OUT/*.result | wc -l)
failed=$(grep -l "^FAIL" $OUT/*.result | wc -l)
skipped=$(cat $OUT/*.skipped 2> /dev/null | tr ',' '\n' | wc -l)
if [ "$skipped" -gt 0 ]; then
    echo "ci: $passed passed, $failed failed, $skipped skipped"
else
    echo "ci: $passed passed, $failed failed"
fi
[ "$failed" -eq 0 ]
