#!/usr/bin/env bash
# Landing checks in two lanes: function (model, bench, sign-off groups) and layout (synthesis to placement)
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

# release 1.0
function_lane() {
    run_step model make model-test
    run_step signoff_top_function signoff run signoff/eqam_top.toml --only lock,design,bench,coverage,mutants
    run_step signoff_part_function signoff run signoff/eqam_part.toml --only lock,design,bench
}

layout_lane() {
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
    run_step withdrawn make check-withdrawn
    run_step tm2_selftest make check-tm2-selftest
}

# sixteen-channel derivative
derivative_function_lane() {
    run_step eqam16_signoff_top_function signoff run signoff/eqam16_top.toml --only lock,design,bench,coverage,mutants
    run_step eqam16_signoff_part_function signoff run signoff/eqam16_part.toml --only lock,design,bench
}

derivative_layout_lane() {
    run_step eqam16_synth_part make synth-part SET=eqam16
    run_step eqam16_outline_selftest make check-outline-selftest-part SET=eqam16
    run_step eqam16_place_part make ci-place-part SET=eqam16
    run_step eqam16_equiv_part make equiv-part-placed SET=eqam16
    run_step eqam16_early_part make early-part SET=eqam16
    run_step eqam16_floorplan_check make check-floorplan-part SET=eqam16
    run_step eqam16_scan_shift_part make scan-shift-part SET=eqam16
    run_step eqam16_xcheck make xcheck SET=eqam16
    run_step eqam16_synth_top make synth-top SET=eqam16
    run_step eqam16_early_top make early-top SET=eqam16
}

# The library set is written once before the lanes, which would otherwise write it side by side.
run_step tech make tech

pids=()
for lane in function_lane layout_lane derivative_function_lane derivative_layout_lane; do
    $lane &
    pids+=($!)
done
wait "${pids[@]}"

passed=$(grep -l '^pass' "$logs"/*.status 2>/dev/null | wc -l)
failed=$(grep -l '^fail' "$logs"/*.status 2>/dev/null | wc -l)
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
