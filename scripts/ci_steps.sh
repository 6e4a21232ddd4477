#!/usr/bin/env bash
# Landing checks in parallel lanes, the tops' mutants first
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
# A top's mutants are the longest chain, so they start first in a sign-off run of their own with as
# many jobs as cores, since its pool of mutant slots is as wide as -j and a redrawn mutant holds its
# slot for minutes. The other runs follow the layout steps with the four jobs a bench compile uses.
cores=$(nproc)
top_jobs=$cores
side_jobs=4

# Step names carry the set as a prefix, except for the twelve-channel build's, which kept the
# names they had before the derivative existed.
prefix() {
    [ "$1" = eqam ] && echo "" || echo "$1_"
}

mutants_lane() {
    local set=$1
    run_step "$(prefix "$set")signoff_top_mutants" signoff run "signoff/${set}_top.toml" --only lock,design,mutants -j "$top_jobs"
}

function_lane() {
    local set=$1 p
    p=$(prefix "$set")
    run_step "${p}signoff_top_bench" signoff run "signoff/${set}_top.toml" --only bench,coverage --out "build/signoff/${set}_top.bench" -j "$side_jobs"
    run_step "${p}signoff_part_function" signoff run "signoff/${set}_part.toml" --only lock,design,bench -j "$side_jobs"
}

# A release's long groups are left out only while its synthesized netlists and the files and tools
# that the groups read equal their records. Lock and design still run, because they also read the
# lock folder and the specification, which the record leaves out.
function_recorded() {
    local set=$1 p reason
    p=$(prefix "$set")
    reason="the synthesized netlists and function inputs of $set equal their release records"
    skip_step "${p}signoff_top_mutants" "$reason"
    skip_step "${p}signoff_top_bench" "$reason"
    skip_step "${p}signoff_part_function" "$reason"
    run_step "${p}signoff_top_design" signoff run "signoff/${set}_top.toml" --only lock,design -j "$side_jobs"
    run_step "${p}signoff_part_design" signoff run "signoff/${set}_part.toml" --only lock,design -j "$side_jobs"
}

layout_lane() {
    local set=$1 inputs=$2 p
    p=$(prefix "$set")
    run_step "${p}synth_part" make synth-part SET="$set"
    run_step "${p}outline_selftest" make check-outline-selftest-part SET="$set"
    run_step "${p}place_part" make ci-place-part SET="$set"
    run_step "${p}equiv_part" make equiv-part-placed SET="$set"
    run_step "${p}early_part" make early-part SET="$set"
    run_step "${p}floorplan_check" make check-floorplan-part SET="$set"
    if [ "$set" = eqam16 ]; then
        run_step "${p}spares_selftest" make check-floorplan-spares-selftest SET="$set"
    fi
    run_step "${p}scan_shift_part" make scan-shift-part SET="$set"
    if [ "$set" = eqam16 ]; then
        run_step "${p}scan_spares_selftest" make scan-shift-spares-selftest SET="$set"
    fi
    run_step "${p}xcheck" make xcheck SET="$set"
    run_step "${p}synth_top" make synth-top SET="$set"
    run_step "${p}release_netlists" make check-release-netlists SET="$set"
    run_step "${p}early_top" make early-top SET="$set"
    if [ "$set" = eqam ]; then
        run_step tm2_selftest make check-tm2-selftest
    fi
    if [ "$inputs" = changed ]; then
        function_lane "$set"
    elif grep -q '^pass' "$logs/${p}release_netlists.status"; then
        function_recorded "$set"
    else
        echo "the synthesized netlists of $set differ from their release record, so its function groups run"
        mutants_lane "$set" &
        function_lane "$set"
        wait
    fi
}

# The library set and the testbench copy are written once before the lanes, which would otherwise
# write them side by side.
run_step tech make tech
run_step bench_sources make bench-sources

# Prints recorded or changed, and lists the files that differ on the screen.
function_inputs() {
    local set=$1 log=$2
    if make check-release-function-inputs SET="$set" >"$log" 2>&1; then
        echo recorded
    else
        echo changed
        echo "the function inputs of $set differ from their release record, so its function groups run:" >&2
        sed -n 's/^function_inputs: /    /p' "$log" >&2
        grep -m 3 -i 'no such file\|error' "$log" | sed 's/^/    /' >&2
    fi
}

release_inputs=$(function_inputs eqam "$logs/release_function_inputs.log")
derivative_inputs=$(function_inputs eqam16 "$logs/eqam16_release_function_inputs.log")

echo "cores $cores: top mutants with -j $top_jobs, other sign-off runs with -j $side_jobs"
if [ "$derivative_inputs" = changed ]; then
    mutants_lane eqam16 &
fi
if [ "$release_inputs" = changed ]; then
    mutants_lane eqam &
fi
layout_lane eqam16 "$derivative_inputs" &
layout_lane eqam "$release_inputs" &
run_step model make model-test
wait

# The withdrawn macro is looked for once every lane has written its part of the build.
run_step withdrawn make check-withdrawn

passed=$(grep -l '^pass' "$logs"/*.status 2>/dev/null | wc -l)
failed=$(grep -l '^fail' "$logs"/*.status 2>/dev/null | wc -l)
skipped=$(grep -l '^skip' "$logs"/*.status 2>/dev/null | wc -l)
echo "$passed passed, $failed failed, $skipped skipped"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
