#!/usr/bin/env bash
# Landing checks in parallel lanes, the derivative top's mutants first
set -u
cd "$(dirname "$0")/.."

logs=build/ci
mkdir -p "$logs"
rm -f "$logs"/*.status

run_step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" >"$logs/$name.log" 2>&1; then
        echo "pass $((SECONDS - start))" >"$logs/$name.status"
        echo "step $name: pass ($((SECONDS - start)) s)"
    else
        echo "fail $((SECONDS - start))" >"$logs/$name.status"
        echo "step $name: FAIL ($((SECONDS - start)) s), last lines of $logs/$name.log:"
        tail -n 25 "$logs/$name.log" | sed 's/^/    /'
    fi
}

skip_step() {
    local name=$1
    shift
    echo "skip $*" >"$logs/$name.status"
    echo "step $name: skipped, $*"
}

# sign-off jobs
# The derivative top's mutants are the longest chain, so they start first in a sign-off run of their
# own with as many jobs as cores, since its pool of mutant slots is as wide as -j and a redrawn mutant
# holds its slot for minutes. The other runs follow the layout steps with the four jobs a bench
# compile uses.
cores=$(nproc)
top_jobs=$cores
side_jobs=4
release_jobs=$((cores / 3))

# sixteen-channel derivative
derivative_mutants_lane() {
    run_step eqam16_signoff_top_mutants signoff run signoff/eqam16_top.toml --only lock,design,mutants -j "$top_jobs"
}

derivative_layout_lane() {
    run_step eqam16_synth_part make synth-part SET=eqam16
    run_step eqam16_outline_selftest make check-outline-selftest-part SET=eqam16
    run_step eqam16_place_part make ci-place-part SET=eqam16
    run_step eqam16_equiv_part make equiv-part-placed SET=eqam16
    run_step eqam16_early_part make early-part SET=eqam16
    run_step eqam16_floorplan_check make check-floorplan-part SET=eqam16
    run_step eqam16_spares_selftest make check-floorplan-spares-selftest SET=eqam16
    run_step eqam16_scan_shift_part make scan-shift-part SET=eqam16
    run_step eqam16_scan_spares_selftest make scan-shift-spares-selftest SET=eqam16
    run_step eqam16_xcheck make xcheck SET=eqam16
    run_step eqam16_synth_top make synth-top SET=eqam16
    run_step eqam16_early_top make early-top SET=eqam16
    run_step eqam16_signoff_top_bench signoff run signoff/eqam16_top.toml --only bench,coverage --out build/signoff/eqam16_top.bench -j "$side_jobs"
}

# release 1.0, then the derivative partition's groups
release_lane() {
    run_step synth_part make synth-part
    run_step outline_selftest make check-outline-selftest-part
    run_step place_part make ci-place-part
    run_step equiv_part make equiv-part-placed
    run_step early_part make early-part
    run_step floorplan_check make check-floorplan-part
    run_step scan_shift_part make scan-shift-part
    run_step xcheck make xcheck
    run_step synth_top make synth-top
    run_step release_netlists make check-release-netlists
    run_step early_top make early-top
    run_step tm2_selftest make check-tm2-selftest
    if [ "$release_inputs" = recorded ]; then
        if grep -q '^pass' "$logs/release_netlists.status"; then
            release_function_recorded
        else
            echo "release 1.0's netlists differ from their record, so its function groups run"
            release_function_lane &
        fi
    fi
    run_step model make model-test
    run_step eqam16_signoff_part_function signoff run signoff/eqam16_part.toml --only lock,design,bench -j "$side_jobs"
    wait
}

release_function_lane() {
    run_step signoff_top_function signoff run signoff/eqam_top.toml --only lock,design,bench,coverage,mutants -j "$release_jobs" &
    local top=$!
    run_step signoff_part_function signoff run signoff/eqam_part.toml --only lock,design,bench -j "$side_jobs"
    wait "$top"
}

# Release 1.0's long groups are left out only while its netlists and the files and tools that
# the groups read equal their records. Lock and design still run, because they also read the lock
# folder and the specification, which the record leaves out.
release_function_recorded() {
    local reason="release 1.0's synthesized netlists and function inputs equal runs/release-1.0-netlists.sha256 and runs/release-1.0-function-inputs.txt"
    skip_step signoff_top_function "$reason"
    skip_step signoff_part_function "$reason"
    run_step signoff_top_design signoff run signoff/eqam_top.toml --only lock,design -j "$side_jobs"
    run_step signoff_part_design signoff run signoff/eqam_part.toml --only lock,design -j "$side_jobs"
}

# The library set is written once before the lanes, which would otherwise write it side by side.
run_step tech make tech

# release 1.0's function inputs
if make check-release-function-inputs >"$logs/release_function_inputs.log" 2>&1; then
    release_inputs=recorded
else
    release_inputs=changed
    echo "release 1.0's function inputs differ from their record, so its function groups run:"
    sed -n 's/^function_inputs: /    /p' "$logs/release_function_inputs.log"
fi

echo "cores $cores: derivative top's mutants with -j $top_jobs, other sign-off runs with -j $side_jobs"
derivative_mutants_lane &
derivative_layout_lane &
release_lane &
if [ "$release_inputs" = changed ]; then
    release_function_lane &
fi
wait

# The withdrawn macro is looked for once every lane has written its part of the build.
run_step withdrawn make check-withdrawn

passed=$(grep -l '^pass' "$logs"/*.status 2>/dev/null | wc -l)
failed=$(grep -l '^fail' "$logs"/*.status 2>/dev/null | wc -l)
skipped=$(grep -l '^skip' "$logs"/*.status 2>/dev/null | wc -l)
echo "$passed passed, $failed failed, $skipped skipped"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
