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
top_base=(python3 scripts/check_floorplan.py --level remap_engine --lef $floorplan/remap_slice.lef --pending /dev/null
           --checks utilization,channels,east_region_density)
top_check=("${top_base[@]}" --settings $floorplan/top_settings.tcl)
expect pass floorplan_fitted "^PASS remap_slice/utilization: 52.50% at final" "${slice_check[@]}" --def $floorplan/slice_fitted.def --stage final
expect fail floorplan_crowded "^FAIL remap_slice/utilization: 72.50% at place" "${slice_check[@]}" --def $floorplan/slice_crowded.def
expect pass floorplan_short_placed "^PASS remap_slice/utilization: 51.75% at place" "${slice_check[@]}" --def $floorplan/slice_short.def
expect fail floorplan_short_final "^FAIL remap_slice/utilization: 51.75% at final" "${slice_check[@]}" --def $floorplan/slice_short.def --stage final
expect pass floorplan_narrow "^PASS remap_engine/channels: widest 10.00 um.* is 60.00 um wide" "${top_check[@]}" --def $floorplan/top_narrow.def
expect fail floorplan_wide "^FAIL remap_engine/channels: widest 15.00 um" "${top_check[@]}" --def $floorplan/top_wide.def
expect fail floorplan_no_region "^FAIL remap_engine/channels: .*no east region, 10.00 um" "${top_base[@]}" \
    --settings $floorplan/top_settings_short.tcl --def $floorplan/top_no_region.def
expect fail floorplan_region_off "^FAIL remap_engine/channels: .*east_region is 60.1 um in the settings and 60.00 um in the DEF" \
    "${top_base[@]}" --settings $floorplan/top_settings_off.tcl --def $floorplan/top_narrow.def
expect fail floorplan_region_unset "^FAIL remap_engine/channels: .*no east_region in the settings" "${top_base[@]}" \
    --settings $floorplan/top_settings_end_channel.tcl --def $floorplan/top_narrow.def
expect pass floorplan_region_sparse "^PASS remap_engine/east_region_density: 20.0% at place.*region east_region at \[\(90.0, 0.0, 150.0, 40.0\)\]" "${top_check[@]}" --def $floorplan/top_narrow.def
expect fail floorplan_region_dense "^FAIL remap_engine/east_region_density: 70.0% at final" "${top_check[@]}" \
    --def $floorplan/top_dense.def --stage final
expect fail floorplan_absent "^FAIL remap_slice/inputs" "${slice_check[@]}" --def $floorplan/absent.def
scan_check=(python3 scripts/check_floorplan.py --level remap_slice --settings $floorplan/slice_settings.tcl
            --pending /dev/null --checks scan_chains)
expect pass floorplan_scan_buffered "^PASS remap_slice/scan_chains: 1 chains, 2 of 2" "${scan_check[@]}" --def $floorplan/scan_buffered.def
expect fail floorplan_scan_broken "stops after 2 flops" "${scan_check[@]}" --def $floorplan/scan_broken.def
expect pass floorplan_scan_lockup "^PASS remap_slice/scan_chains: 1 chains, 2 of 2" "${scan_check[@]}" --def $floorplan/scan_lockup.def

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

# CLOCK REPORT
# The stand-in tool reads no database and copies each session's dump from the case folder.
clock=tests/cases/clock_report
clock_top=(python3 scripts/clock_report.py --odb $clock/slice_final.txt --spef $clock/slice_final.txt
           --views $clock/views --slice-figures $clock/slice_final.txt --openroad $clock/fake_openroad.sh)
clock_slice=(python3 scripts/clock_report.py --level remap_slice --odb $clock/slice_final.txt
             --spef $clock/slice_final.txt --openroad $clock/fake_openroad.sh)
expect pass clock_matched "^clock_report remap_engine: 6 of 6 targets met" \
    env CLOCK_CASE=$clock/matched "${clock_top[@]}"
expect fail clock_pins_apart "^FAIL slice_pins SS_restricted: 2 slice clock pins at most 15.0 ps" \
    env CLOCK_CASE=$clock/skewed "${clock_top[@]}"
expect fail clock_means_apart "^FAIL register_means SS_restricted: .* -182.0 ps apart" \
    env CLOCK_CASE=$clock/skewed "${clock_top[@]}"
expect fail clock_pins_late "^FAIL slice_pin_arrival SS_restricted: clk port to the latest slice clock pin 690.0 ps" \
    env CLOCK_CASE=$clock/skewed "${clock_top[@]}"
expect fail clock_slew "^FAIL clock_slew TT_restricted: worst 72.5 ps" \
    env CLOCK_CASE=$clock/skewed "${clock_top[@]}"
expect fail clock_slew_missing "^FAIL clock_slew TT_restricted: not computed" \
    env CLOCK_CASE=$clock/slew_missing "${clock_top[@]}"
expect fail clock_slice_figures_missing "^FAIL register_means FF_restricted: not computed" \
    env CLOCK_CASE=$clock/matched "${clock_top[@]}" --slice-figures $clock/absent.txt
expect fail clock_estimated "^FAIL slice_pins SS_restricted: .* on placement estimates" \
    env CLOCK_CASE=$clock/matched python3 scripts/clock_report.py --odb $clock/slice_final.txt --views $clock/views \
    --slice-figures $clock/slice_final.txt --openroad $clock/fake_openroad.sh
expect pass clock_slice_matched "^PASS port_registers SS_restricted: 2 port registers at most 10.0 ps" \
    env CLOCK_CASE=$clock/slice_matched "${clock_slice[@]}"
expect fail clock_slice_skewed "^FAIL port_registers SS_restricted: 2 port registers at most 55.0 ps" \
    env CLOCK_CASE=$clock/slice_skewed "${clock_slice[@]}"

# FLOW CHECKS
# The checks of flow/common.tcl that stop the flow, each run on a tiny design of kit cells and a macro.
flow_check() {
    env BUILD_DIR=$out/flow_checks LEVEL=remap_slice THREADS=1 FLOW_CHECK=$1 FLOW_CHECK_CASE=$2 \
        openroad -threads 1 -exit -no_init tests/flow_checks.tcl
}
expect pass flow_constrained "^flow check constraints: constrained passed" flow_check constraints constrained
expect fail flow_unconstrained "check_setup is not clean" flow_check constraints unconstrained
expect fail flow_unmatched_port "constraint matches nothing in .*/unmatched_port.sdc" flow_check constraints unmatched_port
expect fail flow_unmatched_pin "constraint matches nothing in .*/unmatched_pin.sdc" flow_check constraints unmatched_pin
expect fail flow_unmatched_cell "^empty query: get_cells -filter" flow_check constraints unmatched_cell
expect pass flow_macro_legal "^flow check macros: legal passed" flow_check macros legal
expect fail flow_macro_off_grid "^macro predictor is off the placement grid" flow_check macros off_grid
expect fail flow_macro_rotated "^macro predictor is in R180" flow_check macros rotated
expect pass flow_supplies_connected "^flow check supplies: connected passed" flow_check supplies connected
expect fail flow_supply_open "^Error: .*2 supply pins are unconnected" flow_check supplies open_ground

# VIEW CHECK
# flow/views.tcl reads each written view back with this script and stops on a fault.
view=tests/cases/view_check
expect pass view_tree "^VIEW PASS .*tree.lib: 3 timing groups, 1 min and 1 max" python3 scripts/check_view.py $view/tree.lib --tree
expect fail view_no_arcs "^VIEW FAIL .*no_arcs.lib: no timing arc" python3 scripts/check_view.py $view/no_arcs.lib --tree
expect fail view_no_tree "^VIEW FAIL .*no_tree.lib: no min_clock_tree_path" python3 scripts/check_view.py $view/no_tree.lib --tree
expect fail view_missing "^VIEW FAIL .*absent.lib: cannot read it" python3 scripts/check_view.py $view/absent.lib

# FOUR-STATE RESET CHECK
# Each bad case is a copy of one RTL file with one flop's reset taken out, made here and never kept.
# The router's mesh_rsp_last sits behind a distributed reset leaf and bvalid behind the AXI4-Lite reset.
planted=$out/xcheck_planted
mkdir -p "$planted"
sed "/mesh_rsp_last <= 1'b0;/d" rtl/response_router.sv > "$planted/response_router.sv"
sed "0,/bvalid <= 1'b0;/{/bvalid <= 1'b0;/d}" rtl/axil_registers.sv > "$planted/axil_registers.sv"
expect pass xcheck_design "^XCHECK PASS: .* reset tree asserted at start" \
    env XCHECK_OUT=$out/xcheck_design bash scripts/xcheck.sh
expect fail xcheck_router_last "^XCHECK FAIL: 8 control outputs unknown after reset, reset tree asserted at start" \
    env XCHECK_OUT=$out/xcheck_router_last bash scripts/xcheck.sh rtl/response_router.sv=$planted/response_router.sv
expect fail xcheck_axil_bvalid "^XCHECK unknown axil_bvalid in 1000 cycles" \
    env XCHECK_OUT=$out/xcheck_axil_bvalid bash scripts/xcheck.sh rtl/axil_registers.sv=$planted/axil_registers.sv

# SCAN SHIFT
shift=tests/cases/scan_shift
shift_check=(python3 scripts/scan_shift_check.py --top shift_case --chains $shift/chains.txt --clock clk)
expect pass shift_lockup "^SCAN SHIFT PASS: 1 chains of shift_case" "${shift_check[@]}" --netlist $shift/lockup.v \
    --out $out/shift_lockup
expect fail shift_lockup_inverted "scan_lockup_0_0: output changed in [0-9]+ high phases" "${shift_check[@]}" \
    --netlist $shift/lockup_inverted.v --out $out/shift_lockup_inverted
expect fail shift_lockup_closed "4 flops +513 bits +[0-9]+ wrong.*FAILED" "${shift_check[@]}" --netlist $shift/lockup_closed.v \
    --out $out/shift_lockup_closed

# AXI4-LITE CLOCK WINDOW
# Each bad case is a copy of the functional SDC made here: one without the window, one that carries it
# as source latency on axi_clk, which also reaches axi_clk's paths to itself.
window_check() {
    env SDC=$1 NETLIST=${2:-build/remap_engine/synth/synth.v} LIB_DIR=build/lib \
        sta -no_init -exit scripts/axi_clock_window.tcl
}
sed '/^set_clock_uncertainty -from/d' constraints/remap_engine_func.sdc > $out/func_no_window.sdc
sed -e '/^set_clock_uncertainty -from/d' \
    -e '/^create_generated_clock -name axi_clk/a set_clock_latency -source -early -25 [get_clocks axi_clk]\nset_clock_latency -source -late 25 [get_clocks axi_clk]' \
    constraints/remap_engine_func.sdc > $out/func_window_latency.sdc
expect pass window_func "^AXI CLOCK WINDOW PASS: remap_engine_func" window_check constraints/remap_engine_func.sdc
expect fail window_removed "^FAIL SS_restricted axi_clk->clk hold: [0-9]+ of [0-9]+ checks allow 0.0 ps, the window is 25 ps" \
    window_check $out/func_no_window.sdc
expect fail window_latency "^FAIL SS_restricted axi_clk->axi_clk hold: 25.0 ps beyond the clock's own uncertainty" \
    window_check $out/func_window_latency.sdc
expect fail window_absent "^AXI CLOCK WINDOW FAIL: cannot read build/remap_engine/synth/absent.v" \
    window_check constraints/remap_engine_func.sdc build/remap_engine/synth/absent.v

echo "script cases: $passed as expected, ${#failures[@]} missed${failures[*]:+: ${failures[*]}}"
[ "${#failures[@]}" -eq 0 ]
