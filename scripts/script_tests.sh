#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/scripts/cases
mkdir -p "$out"
passed=0
failures=()

# A case names the exit it expects (pass or fail) and a line that the output must hold, so that a
# script which fails for another reason does not count.
expect() {
    local outcome=$1 name=$2 pattern=$3
    shift 3
    "$@" > "$out/$name.log" 2>&1
    local status=$?
    local exited=fail
    [ "$status" -eq 0 ] && exited=pass
    if [ "$exited" = "$outcome" ] && grep -Eq -- "$pattern" "$out/$name.log"; then
        passed=$((passed + 1))
        echo "ok   $name ($outcome)"
    else
        failures+=("$name")
        echo "MISS $name: expected $outcome with '$pattern', got exit $status, see $out/$name.log"
    fi
}

# CELL REPORT
cells=tests/cases/cell_report
expect pass cells_mixed "^PASS: no withdrawn cell, SLVT 12.5%" python3 scripts/cell_report.py $cells/mixed.v
expect fail cells_withdrawn "^banned 1: AOI211x1_ASAP7_75t_R 1" python3 scripts/cell_report.py $cells/withdrawn.v
expect fail cells_slvt "SLVT 37.5% is over 28%" python3 scripts/cell_report.py $cells/slvt.v
expect fail cells_unmapped "neither kit cells nor known blocks" python3 scripts/cell_report.py $cells/unmapped.v
expect fail cells_hold_buffer "^banned 1: HB1xp67_ASAP7_75t_R 1" python3 scripts/cell_report.py $cells/cts.def
expect pass cells_filled "^PASS: no withdrawn cell, SLVT 10.0%" python3 scripts/cell_report.py $cells/filled.def
expect fail cells_absent "no such netlist" python3 scripts/cell_report.py $cells/absent.v

# FLOORPLAN
floorplan=tests/cases/check_floorplan
slice_check=(python3 scripts/check_floorplan.py --level remap_slice --settings $floorplan/slice_settings.tcl
             --pending /dev/null --checks utilization,channels)
top_check=(python3 scripts/check_floorplan.py --level remap_engine --settings $floorplan/top_settings.tcl
           --lef $floorplan/remap_slice.lef --pending /dev/null --checks utilization,channels)
expect pass floorplan_fitted "^PASS remap_slice/utilization: 52.50%" "${slice_check[@]}" --def $floorplan/slice_fitted.def --stage final
expect fail floorplan_crowded "^FAIL remap_slice/utilization: 72.50%" "${slice_check[@]}" --def $floorplan/slice_crowded.def
expect pass floorplan_short_placed "^PASS remap_slice/utilization: 51.75%" "${slice_check[@]}" --def $floorplan/slice_short.def
expect fail floorplan_short_final "^FAIL remap_slice/utilization: 51.75%" "${slice_check[@]}" --def $floorplan/slice_short.def --stage final
expect pass floorplan_narrow "^PASS remap_engine/channels: widest 10.00 um" "${top_check[@]}" --def $floorplan/top_narrow.def
expect fail floorplan_wide "^FAIL remap_engine/channels: widest 15.00 um" "${top_check[@]}" --def $floorplan/top_wide.def
expect fail floorplan_absent "^FAIL remap_slice/inputs" "${slice_check[@]}" --def $floorplan/absent.def
scan_check=(python3 scripts/check_floorplan.py --level remap_slice --settings $floorplan/slice_settings.tcl
            --pending /dev/null --checks scan_chains)
expect pass floorplan_scan_buffered "^PASS remap_slice/scan_chains: 1 chains, 2 of 2" "${scan_check[@]}" --def $floorplan/scan_buffered.def
expect fail floorplan_scan_broken "stops after 2 flops" "${scan_check[@]}" --def $floorplan/scan_broken.def

# FLAT TIMING
flat=tests/cases/flat_timing
flat_check=(python3 scripts/flat_timing.py --top-netlist $flat/top.v --top-spef $flat/top.spef --slices 2)
expect pass flat_good "^flat_timing: PASS" "${flat_check[@]}" --slice-netlist $flat/slice.v --slice-spef $flat/slice.spef \
    --mode func=$flat/timing.sdc --out $out/flat_good
expect pass flat_unread "note 1 drivers without loads" "${flat_check[@]}" --top-netlist $flat/top_unread.v \
    --slice-netlist $flat/slice.v --slice-spef $flat/slice.spef --mode func=$flat/timing.sdc --corner SS_restricted \
    --out $out/flat_unread
expect fail flat_absent_spef "absent.spef missing" "${flat_check[@]}" --slice-netlist $flat/slice.v \
    --slice-spef $flat/absent.spef --mode func=$flat/timing.sdc --corner SS_restricted --out $out/flat_absent_spef
expect fail flat_unresolved "1 link warnings" "${flat_check[@]}" --slice-netlist $flat/slice_withdrawn.v \
    --slice-spef $flat/slice.spef --mode func=$flat/timing.sdc --corner SS_restricted --out $out/flat_unresolved
expect fail flat_partial "2 drivers with loads without full parasitics" "${flat_check[@]}" --slice-netlist $flat/slice.v \
    --slice-spef $flat/slice_partial.spef --mode func=$flat/timing.sdc --corner SS_restricted --out $out/flat_partial
expect fail flat_setup "FAIL setup WNS -117.6 ps" "${flat_check[@]}" --slice-netlist $flat/slice.v \
    --slice-spef $flat/slice.spef --mode func=$flat/tight.sdc --corner SS_restricted --out $out/flat_setup
expect fail flat_hold "FAIL hold WNS -3.2 ps" "${flat_check[@]}" --slice-netlist $flat/slice.v \
    --slice-spef $flat/slice.spef --mode func=$flat/early.sdc --corner SS_restricted --out $out/flat_hold
expect fail flat_unclocked "FAIL no setup path timed" "${flat_check[@]}" --slice-netlist $flat/slice.v \
    --slice-spef $flat/slice.spef --mode func=$flat/unclocked.sdc --corner SS_restricted --out $out/flat_unclocked

echo "script cases: $passed as expected, ${#failures[@]} missed${failures[*]:+: ${failures[*]}}"
[ "${#failures[@]}" -eq 0 ]
