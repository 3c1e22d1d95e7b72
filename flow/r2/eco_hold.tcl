# Helmsman release 2.0 hold repair of a test mode on the routed layout

source flow/r2/setup.tcl
set mode $::env(FLOW_MODE)
load_stage_r2 eco
set_thread_count $::env(FLOW_THREADS)
set ::clock_tree_built 1
read_mode $mode
set_propagated_clock [all_clocks]
extract_corners_r2 $build/eco
set_macro_hold_margin_r2
report_worst_slack -min

# Repair hold at the fast corner, with the new cells in place of fill, then route the touched nets again
# Shift and capture time the scan paths and the crossings that the functional mode leaves out, and the taps'
# last padding moved their clocks, so their hold is repaired once more on the extracted wires.
remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin 0.01
detailed_placement
global_route -end_incremental
filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
connect_supplies
detailed_route -output_drc $build/route/drc_eco_$mode.rpt -verbose 1
extract_corners_r2 $build/eco
puts [format "eco_hold: %s, setup %.3f ns, hold %.3f ns, %d hold cells" $mode [sta::worst_slack -max] [sta::worst_slack -min] [llength [hold_cells]]]

save_stage eco
write_verilog $build/eco/helmsman_chip.v
