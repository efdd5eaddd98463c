#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
mkdir -p build/ci

step() {
    local name=$1
    shift
    local started=$SECONDS
    if "$@" > "build/ci/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($((SECONDS - started)) s)"
    else
        failed=$((failed + 1))
        echo "FAIL $name ($((SECONDS - started)) s)"
        tail -n 25 "build/ci/$name.log"
    fi
}

# A sign-off run passes here with a PARTIAL, OPEN or PASS verdict on its last line. OPEN
# means that every miss stands in signoff/pending, with which work may land.
signoff_step() {
    local log=$1
    shift
    signoff run "$@" > "$log" 2>&1
    local status=$?
    cat "$log"
    [ $status -eq 0 ] && tail -n 1 "$log" | grep -Eq '^SIGNOFF (PARTIAL|PASS|OPEN)'
}

# TOOLS AND TREES
# The platform copy and the patched trees come first, since the groups that run side by
# side below all read them.
step tools make tools-check
step trees make platform eco-tree lp-tree 3bin-tree

# The 1,100 MHz grade, release 1.6 and the three-bin derivative each run as a group of steps
# beside the main sequence, with its output kept apart and counted when all have ended.
grade_group() {
    # The grade's function is release 1.4's, so its bench runs at 909 ps with the grade's
    # lock and design. Its placed slice is proved equal to the RTL and held to the
    # floorplan targets, and it and the synthesized top go through the early check.
    step grade_slice_function signoff_step build/ci/grade_slice_function.out signoff/fae_slice_1100.toml \
        --only "${CI_GRADE_FUNCTION:-lock,design,bench}" --out build/signoff/ci_slice_1100
    step grade_engine_function signoff_step build/ci/grade_engine_function.out signoff/fae_engine_1100.toml \
        --only "${CI_GRADE_FUNCTION:-lock,design,bench}" --out build/signoff/ci_engine_1100
    step grade_slice_placement make grade-place-slice
    step grade_slice_placed_equivalence make grade-equiv-slice-placed
    step grade_slice_floorplan_targets make grade-check-floorplan-placed
    step grade_slice_early signoff_step build/ci/grade_slice_early.out signoff/fae_slice_1100.toml \
        --early build/g1100/fae_slice/pnr/2_place.def --out build/signoff/ci_slice_1100_early
    step grade_engine_synthesis make grade-synth-engine
    step grade_engine_early signoff_step build/ci/grade_engine_early.out signoff/fae_engine_1100.toml \
        --early build/g1100/fae_engine/synth/synth.v --out build/signoff/ci_engine_1100_early
}

lp_group() {
    # Release 1.6 changes the slice and the top, so both get the function checks, and its
    # macro enable check runs on the locked benches.
    step lp_slice_function signoff_step build/ci/lp_slice_function.out signoff/fae_slice_lp.toml \
        --only "${CI_SLICE_FUNCTION:-lock,design,bench,coverage,mutants}" --out build/signoff/ci_slice_lp
    step lp_engine_function signoff_step build/ci/lp_engine_function.out signoff/fae_engine_lp.toml \
        --only "${CI_LP_ENGINE_FUNCTION:-lock,design,bench}" --out build/signoff/ci_engine_lp
    step lp_enables make check-enables CHECK_DIR=build/ci/checks
    step lp_slice_placement make lp-place-slice
    step lp_slice_placed_equivalence make lp-equiv-slice-placed
    step lp_slice_floorplan_targets make lp-check-floorplan-placed
    step lp_slice_early signoff_step build/ci/lp_slice_early.out signoff/fae_slice_lp.toml \
        --early build/lp/fae_slice/pnr/2_place.def --out build/signoff/ci_slice_lp_early
    step lp_engine_synthesis make lp-synth-engine
    step lp_engine_early signoff_step build/ci/lp_engine_early.out signoff/fae_engine_lp.toml \
        --early build/lp/fae_engine/synth/synth.v --out build/signoff/ci_engine_lp_early
}

three_bin_group() {
    # The derivative's function is release 1.6's at BINS = 3, so the slice gets the function
    # checks with coverage and mutants and the top its bench, and the enable check runs at 3.
    step three_bin_slice_function signoff_step build/ci/three_bin_slice_function.out signoff/fae_slice_3bin.toml \
        --only "${CI_SLICE_FUNCTION:-lock,design,bench,coverage,mutants}" --out build/signoff/ci_slice_3bin
    step three_bin_engine_function signoff_step build/ci/three_bin_engine_function.out signoff/fae_engine_3bin.toml \
        --only "${CI_THREE_BIN_ENGINE_FUNCTION:-lock,design,bench}" --out build/signoff/ci_engine_3bin
    step three_bin_enables make 3bin-check-enables CHECK_DIR=build/ci/checks_3bin
    step three_bin_slice_placement make 3bin-place-slice
    step three_bin_slice_placed_equivalence make 3bin-equiv-slice-placed
    step three_bin_slice_floorplan_targets make 3bin-check-floorplan-placed
    step three_bin_slice_early signoff_step build/ci/three_bin_slice_early.out signoff/fae_slice_3bin.toml \
        --early build/3bin/fae_slice/pnr/2_place.def --out build/signoff/ci_slice_3bin_early
    step three_bin_engine_synthesis make 3bin-synth-engine
    step three_bin_engine_early signoff_step build/ci/three_bin_engine_early.out signoff/fae_engine_3bin.toml \
        --early build/3bin/fae_engine/synth/synth.v --out build/signoff/ci_engine_3bin_early
}

group_status() {
    passed=$((passed + $(grep -Ec '^PASS [a-z0-9_]+ \([0-9]+ s\)$' "$1")))
    failed=$((failed + $(grep -Ec '^FAIL [a-z0-9_]+ \([0-9]+ s\)$' "$1")))
}

grade_group > build/ci/grade_group.out 2>&1 &
grade_pid=$!
lp_group > build/ci/lp_group.out 2>&1 &
lp_pid=$!
three_bin_group > build/ci/three_bin_group.out 2>&1 &
three_bin_pid=$!

# FUNCTION
step slice_function signoff_step build/ci/slice_function.out signoff/fae_slice.toml \
    --only "${CI_SLICE_FUNCTION:-lock,design,bench,coverage,mutants}" --out build/signoff/ci_slice
step engine_function signoff_step build/ci/engine_function.out signoff/fae_engine.toml \
    --only "${CI_ENGINE_FUNCTION:-lock,design,bench,coverage,mutants}" --out build/signoff/ci_engine

# FUNCTION OF THE ECO
# Release 1.4's patches applied to a copy of the sources. The slice, which the patches
# change, gets the same checks; the top's coverage and mutants run in make signoff.
step eco_tree make eco-tree
step eco_slice_function signoff_step build/ci/eco_slice_function.out signoff/fae_slice_eco.toml \
    --only "${CI_SLICE_FUNCTION:-lock,design,bench,coverage,mutants}" --out build/signoff/ci_slice_eco
step eco_engine_function signoff_step build/ci/eco_engine_function.out signoff/fae_engine_eco.toml \
    --only "${CI_ECO_ENGINE_FUNCTION:-lock,design,bench}" --out build/signoff/ci_engine_eco

# SLICE THROUGH GLOBAL PLACEMENT
step slice_placement make place-slice
step slice_placed_equivalence make equiv-slice-placed
step slice_floorplan_targets make check-floorplan-placed
step slice_early signoff_step build/ci/slice_early.out signoff/fae_slice.toml \
    --early build/fae_slice/pnr/2_place.def --out build/signoff/ci_slice_early

# TOP CONSTRAINTS
step engine_synthesis make synth-engine
step engine_early signoff_step build/ci/engine_early.out signoff/fae_engine.toml \
    --early build/fae_engine/synth/synth.v --out build/signoff/ci_engine_early

# GROUPS
wait $grade_pid
cat build/ci/grade_group.out
group_status build/ci/grade_group.out
wait $lp_pid
cat build/ci/lp_group.out
group_status build/ci/lp_group.out
wait $three_bin_pid
cat build/ci/three_bin_group.out
group_status build/ci/three_bin_group.out

# OWN CHECKS ON BAD INPUTS
step own_checks_selftest make check-own-selftest
step enables_selftest make check-enables-selftest CHECK_DIR=build/ci/checks

echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
