#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
mkdir -p build/signoff_logs

step() {
    local name=$1
    shift
    local started=$SECONDS
    if "$@" > "build/signoff_logs/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($((SECONDS - started)) s)"
    else
        failed=$((failed + 1))
        echo "FAIL $name ($((SECONDS - started)) s)"
    fi
    grep -E '^(PASS|FAIL|OPEN|SIGNOFF|figures)' "build/signoff_logs/$name.log" | tail -n 40
}

# The own checks of a release read only its databases and sign-off folders, so each runs
# beside the next release's steps, and its result is counted at the end.
check_pids=""
check_names=""
checks_step() {
    local name=$1
    shift
    step "$name" "$@" > "build/signoff_logs/$name.step" 2>&1 &
    check_pids="$check_pids $!"
    check_names="$check_names $name"
}

# The platform copy and the patched sources come first, since every layout below reads them.
step platform make platform eco-tree lp-tree 3bin-tree 3bin-bench-tree

# The layouts of the 1,100 MHz grade, of release 1.6 and of the three-bin derivative read none
# of release 1.3's files, so they run beside them, one after the other. Each leaves its exit
# status in a file.
grade_layout() {
    make grade-views-slice grade-gds-slice && make grade-final-engine grade-gds-engine
}
lp_layout() {
    make lp-views-slice lp-gds-slice && make lp-final-engine lp-gds-engine
}
three_bin_layout() {
    make 3bin-views-slice 3bin-gds-slice && make 3bin-final-engine 3bin-gds-engine
}
rm -f build/signoff_logs/grade_layout.status build/signoff_logs/lp_layout.status \
    build/signoff_logs/three_bin_layout.status
{
    grade_layout > build/signoff_logs/grade_layout_run.log 2>&1
    echo $? > build/signoff_logs/grade_layout.status
    lp_layout > build/signoff_logs/lp_layout_run.log 2>&1
    echo $? > build/signoff_logs/lp_layout.status
    three_bin_layout > build/signoff_logs/three_bin_layout_run.log 2>&1
    echo $? > build/signoff_logs/three_bin_layout.status
} &
background_pid=$!

layout_result() {
    while [ ! -f "build/signoff_logs/$1.status" ] && kill -0 $background_pid 2> /dev/null; do
        sleep 10
    done
    tail -n 20 "build/signoff_logs/$1_run.log"
    [ "$(cat "build/signoff_logs/$1.status" 2> /dev/null)" = 0 ]
}

# LAYOUTS
step slice_layout make views-slice gds-slice
step engine_layout make final-engine gds-engine

# SIGN-OFF RUNS
# The slice runs first, since the top's levels check reads its report.
step slice_signoff signoff run signoff/fae_slice.toml
step engine_signoff signoff run signoff/fae_engine.toml

# OWN CHECKS
checks_step own_checks make -k check-own

# ECO OF RELEASE 1.4
# The dormancy walk, brought into release 1.3's routed slice by the ECO stage. The top's
# layout is release 1.3's, merged again with the changed slice.
step eco_slice_layout make eco eco-engine
step eco_slice_signoff signoff run signoff/fae_slice_eco.toml
step eco_engine_signoff signoff run signoff/fae_engine_eco.toml
checks_step eco_own_checks make -k check-own-eco

# SPEED GRADE AT 1,100 MHZ
# Release 1.4's function laid out afresh with clk_core at 909 ps, in build/g1100.
step grade_layout layout_result grade_layout
step grade_slice_signoff signoff run signoff/fae_slice_1100.toml
step grade_engine_signoff signoff run signoff/fae_engine_1100.toml
checks_step grade_own_checks make -k grade-check-own

# RELEASE 1.6
# Release 1.4's function with fewer SRAM accesses and gated macro clocks, laid out afresh at
# 1.0 GHz in build/lp. The macro enable check runs on its sources.
step lp_layout layout_result lp_layout
step lp_slice_signoff signoff run signoff/fae_slice_lp.toml
step lp_engine_signoff signoff run signoff/fae_engine_lp.toml
checks_step lp_own_checks make -k lp-check-own check-enables

# RELEASE 1.7
# Release 1.6's function at BINS = 3 in the derivative's outline, laid out in build/3bin. The
# macro enable check runs on its sources, and the bench patch is shown to change nothing at
# BINS = 4.
step three_bin_layout layout_result three_bin_layout
step three_bin_slice_signoff signoff run signoff/fae_slice_3bin.toml
step three_bin_engine_signoff signoff run signoff/fae_engine_3bin.toml
step three_bin_own_checks make -k 3bin-check-own 3bin-check-enables check-bench-patch
wait $background_pid

# OWN CHECKS RUN ALONGSIDE
for pid in $check_pids; do
    wait "$pid"
done
for name in $check_names; do
    cat "build/signoff_logs/$name.step"
    passed=$((passed + $(grep -Ec "^PASS $name \([0-9]+ s\)$" "build/signoff_logs/$name.step")))
    failed=$((failed + $(grep -Ec "^FAIL $name \([0-9]+ s\)$" "build/signoff_logs/$name.step")))
    grep -Eq "^(PASS|FAIL) $name \([0-9]+ s\)$" "build/signoff_logs/$name.step" || failed=$((failed + 1))
done

echo "signoff: $passed passed, $failed failed"
[ $failed -eq 0 ]
