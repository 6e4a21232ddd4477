#!/usr/bin/env bash
# Landing checks in parallel lanes, the ECO level's mutants first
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
# The ECO level's mutants are the longest chain, so they start first in a sign-off run of their own
# with as many jobs as cores, since its pool of mutant slots is as wide as -j and a redrawn mutant
# holds its slot for minutes. The other runs follow the layout steps with the four jobs a bench
# compile uses.
cores=$(nproc)
top_jobs=$cores
side_jobs=4
release_jobs=$((cores / 3))

# derivative top after ECO 1
# Its layout starts from release 1.3's routed top, which CI does not build, so only its function
# groups run here. Its bench and coverage follow release 1.0's lane, because the derivative's layout
# lane keeps the bench of release 1.3's top for when its inputs have changed.
eco_mutants_lane() {
    run_step eqam16_eco1_signoff_mutants signoff run signoff/eqam16_top_eco1.toml --only lock,design,mutants -j "$top_jobs"
}

eco_bench() {
    run_step eqam16_eco1_signoff_bench signoff run signoff/eqam16_top_eco1.toml --only bench,coverage --out build/signoff/eqam16_top_eco1.bench -j "$side_jobs"
}

# sixteen-channel derivative, release 1.3
# When release 1.3's function inputs differ from their record, its top's mutants start with the ECO
# level's, each in a pool as wide as the machine.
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
    run_step eqam16_release_netlists make check-release-netlists SET=eqam16
    run_step eqam16_early_top make early-top SET=eqam16
    if [ "$derivative_inputs" = changed ]; then
        run_step eqam16_signoff_top_bench signoff run signoff/eqam16_top.toml --only bench,coverage --out build/signoff/eqam16_top.bench -j "$side_jobs"
    elif grep -q '^pass' "$logs/eqam16_release_netlists.status"; then
        derivative_function_recorded
    else
        echo "release 1.3's netlists differ from their record, so its function groups run"
        derivative_function_lane
    fi
}

derivative_function_lane() {
    derivative_mutants_lane &
    local mutants=$!
    run_step eqam16_signoff_top_bench signoff run signoff/eqam16_top.toml --only bench,coverage --out build/signoff/eqam16_top.bench -j "$side_jobs"
    run_step eqam16_signoff_part_function signoff run signoff/eqam16_part.toml --only lock,design,bench -j "$side_jobs"
    wait "$mutants"
}

# Release 1.3's groups are left out on the same two records as release 1.0's. The groups read no
# netlist, but the RTL instantiates kit cells (the clock gate) whose bench models come from the
# kit's Liberty, which the function record leaves out and synthesis reads. The netlist record also
# keeps release 1.3's layout from moving unseen, and the lane synthesizes both levels anyway.
derivative_function_recorded() {
    local reason="release 1.3's synthesized netlists and function inputs equal runs/release-1.3-netlists.sha256 and runs/release-1.3-function-inputs.txt"
    skip_step eqam16_signoff_top_mutants "$reason"
    skip_step eqam16_signoff_top_bench "$reason"
    skip_step eqam16_signoff_part_function "$reason"
    run_step eqam16_signoff_top_design signoff run signoff/eqam16_top.toml --only lock,design -j "$side_jobs"
    run_step eqam16_signoff_part_design signoff run signoff/eqam16_part.toml --only lock,design -j "$side_jobs"
}

# release 1.0, then the model tests and the ECO level's bench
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
    if [ "$derivative_inputs" = changed ]; then
        run_step eqam16_signoff_part_function signoff run signoff/eqam16_part.toml --only lock,design,bench -j "$side_jobs"
    fi
    eco_bench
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
run_step eqam16_eco1_sources make eco1-sources SET=eqam16
run_step bench_sources make bench-sources

# Prints recorded or changed, and lists the files that differ on the screen.
function_inputs() {
    local set=$1 release=$2 log=$3
    if make check-release-function-inputs SET="$set" >"$log" 2>&1; then
        echo recorded
    else
        echo changed
        echo "release $release's function inputs differ from their record, so its function groups run:" >&2
        sed -n 's/^function_inputs: /    /p' "$log" >&2
    fi
}

release_inputs=$(function_inputs eqam 1.0 "$logs/release_function_inputs.log")
derivative_inputs=$(function_inputs eqam16 1.3 "$logs/eqam16_release_function_inputs.log")

echo "cores $cores: top mutants with -j $top_jobs, other sign-off runs with -j $side_jobs"
eco_mutants_lane &
if [ "$derivative_inputs" = changed ]; then
    derivative_mutants_lane &
fi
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
