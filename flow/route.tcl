# Helmsman routing

source flow/setup.tcl
load_stage [expr {[info exists ::env(FLOW_FROM)] ? $::env(FLOW_FROM) : "cts"}]
read_mode func
set ::clock_tree_built [expr {[info exists ::env(FLOW_FROM)] && $::env(FLOW_FROM) eq "place" ? 0 : 1}]

# Give the channels and the crowded lower layers room
# Metal2 carries the cells' pins, and the channels beside the macros leave only Metal3 and Metal5 to the west.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.2
set_global_routing_layer_adjustment Metal5 0.15

# Route globally and report the crowding
file mkdir $build/route
global_route -congestion_report_file $build/route/congestion.rpt -allow_congestion
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Stop at the global routes for a look at the crowding, or route in detail
if {[info exists ::env(FLOW_GLOBAL_ONLY)] && $::env(FLOW_GLOBAL_ONLY)} {
    save_stage global_route
} else {
    repair_antennas -iterations 5 -ratio_margin 30
    detailed_route -output_drc $build/route/drc.rpt
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    connect_supplies
    check_placement
    save_stage route
}
