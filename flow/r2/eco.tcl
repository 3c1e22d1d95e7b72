# Helmsman release 2.0 repairs on the routed layout

source flow/r2/setup.tcl
source flow/clock_balance.tcl
source flow/r2/clock.tcl
load_stage_r2 route
set_thread_count $::env(FLOW_THREADS)
set ::clock_tree_built 1
read_mode func
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc um {value} { global dbu; expr {$value / double($dbu)} }

# Clear the supply cuts that crowd the ring's corners
# Where a supply pad's strap meets the core ring at a ring corner, the strap's own TopVia2 array runs into the
# array that the grid builder put there, and the router reports cut spacing between the two. The strap's cuts
# within 1.1 um of the grid builder's array are taken out; the rest of each strap array still joins the ring.
set spacing [expr {round(1.1 * $dbu)}]
set removed 0
foreach name {VDD VSS} {
    set arrays {}
    set cuts {}
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} continue
            if {[$box getBlockVia] ne "NULL"} { lappend arrays [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[[$box getBlockVia] getTopLayer] getName]] }
            if {[$box getTechVia] ne "NULL" && [[$box getTechVia] getName] eq "TopVia2EWNS"} { lappend cuts $box }
        }
    }
    foreach box $cuts {
        foreach array $arrays {
            lassign $array x1 y1 x2 y2 top
            if {$top ne "TopMetal2"} continue
            if {[$box xMax] + $spacing > $x1 && [$box xMin] - $spacing < $x2 && [$box yMax] + $spacing > $y1 && [$box yMin] - $spacing < $y2} {
                odb::dbSBox_destroy $box
                incr removed
                break
            }
        }
    }
}
puts "eco: $removed strap cuts taken out beside the ring's via arrays"

# Extract the routed wires, read at each corner as sign-off reads them
extract_corners_r2 $build/eco

# Ask more hold margin at the macros, as before routing
set_macro_hold_margin_r2

# Find what is left: setup, hold away from the DAC pads, and router violations
# Hold at the DAC pads is balanced by hand and judged with one corner loaded, since a session with both corners
# mixes them in the forwarded clock's latency.
proc router_violations {} {
    global build
    drt::check_drc -output_file $build/route/drc_check.rpt
    set count 0
    set report [open $build/route/drc_check.rpt]
    foreach line [split [read $report] "\n"] { if {[string match "violation type*" $line]} { incr count } }
    close $report
    return $count
}
proc worst_hold {} {
    set worst 1.0
    foreach path [find_timing_paths -path_delay min -group_path_count 200 -sort_by_slack] {
        set endpoint [get_full_name [get_property $path endpoint]]
        if {[string match dac_data* $endpoint]} continue
        set worst [expr {min($worst, [get_property $path slack])}]
        break
    }
    return $worst
}
set setup [sta::worst_slack -max]
set hold [worst_hold]
set violations [router_violations]
puts [format "eco: routed layout, setup %.3f ns, hold %.3f ns, %s router violations" $setup $hold $violations]

# Repair limits and timing on the extracted wires, with the new cells placed in place of fill, then route the
# touched nets again. The wires are read as sign-off reads them, so setup is repaired to a margin of 0.05 ns, which
# covers what the router changes on the touched nets, and hold to 0.02 ns.
proc cell_area {} {
    global block
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isCore] || [string match sg13g2_fill_* [$master getName]] || [string match sg13g2_decap_* [$master getName]]} continue
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    return $area
}
remove_fillers
set area_before [cell_area]
global_route -start_incremental

# Size up clock buffers on the extracted wires
# Routes round the macros came longer than the placement's estimate, and the sample domain's east tap drove its
# tree with 0.53 ns of slew at the slow corner. Buffers whose loads see over 0.2 ns take the next size, which left
# two pins at 0.32 and 0.38 ns after the fill when the limit was 0.25 ns.
size_clock_buffers {(^clkbuf_.*|_tap|_tap_east|_tap_west|_gates_[0-9]+|_l[0-9]+_[0-9]+)$} 0.2 {}

# Balance the clock taps again on the extracted wires
# The trees were balanced on the placement's estimates, and routing moves each tap by a different amount. New pad
# buffers stand beside their taps, so their short nets go unannotated until the next extraction. The test feeds
# are padded where they come early, and the core's head never is.
set branches {}
foreach {point net} [find_taps {core_tree[01]+_tap}] {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend branches [[$iterm getInst] getName]/A $net }
    }
}
foreach {point net} [find_taps {core_tree[01]+_gates_[0-9]+}] {
    foreach iterm [nets_below $net] {
        set inst [$iterm getInst]
        switch -glob [[$inst getMaster] getName] {
            sg13g2_slgcp_1 { lappend branches [$inst getName]/CLK [[$inst findITerm GCLK] getNet] }
            sg13g2_inv_*   { lappend branches [$inst getName]/A [[$inst findITerm Y] getNet] }
        }
    }
}
even_branches $branches {} 0.08
even_out [find_taps {sample_tap_(west|east)}] {}
set core_taps [find_taps {core_tree[01]+_(tap|gates_[0-9]+)}]
foreach mux {u_sample_clock_mux.u_cell u_spi_clock_mux.u_cell} {
    set lag [test_lag $mux $core_taps]
    set count [expr {max(0, int(round(-$lag / $pad_delay)))}]
    lassign [[$block findInst $mux] getLocation] x y
    pad_pin $mux/A1 [list [um $x] [um $y]] $count
    puts [format "eco: %s lags the core registers by %.3f ns, %d pad buffers on its feed" $mux $lag $count]
}

# The functional mode holds scan_en and test_mode constant, which hides their trees from the repair of limits, so
# the case analysis is lifted around it. Fill, added later, loads every wire further, so the margin is a fifth.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports {scan_en test_mode}]
set_dont_touch [hold_cells]
repair_timing -setup -setup_margin 0.05 -skip_pin_swap -skip_buffer_removal
unset_dont_touch [hold_cells]
repair_timing -hold -hold_margin 0.01
puts [format "eco: repair added %.0f um2 of cells" [expr {[cell_area] - $area_before}]]
detailed_placement
global_route -end_incremental
filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
connect_supplies
detailed_route -output_drc $build/route/drc_eco.rpt -verbose 1
extract_corners_r2 $build/eco
set setup [sta::worst_slack -max]
set hold [worst_hold]
set violations [router_violations]
set antennas [check_antennas]
puts [format "eco: after repair, setup %.3f ns, hold %.3f ns, %s router violations, %s antenna violations" $setup $hold $violations $antennas]

set decap_area 0.0
set fill_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[string match sg13g2_decap_* [$master getName]]} { set decap_area [expr {$decap_area + $area}] }
    if {[string match sg13g2_fill_* [$master getName]]} { set fill_area [expr {$fill_area + $area}] }
}
puts [format "eco: decap %.0f um2, fill %.0f um2, decap share %.1f%%" $decap_area $fill_area [expr {100.0 * $decap_area / ($decap_area + $fill_area)}]]

connect_supplies
save_stage eco
write_verilog $build/eco/helmsman_chip.v
