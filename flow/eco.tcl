# Helmsman timing fixes on the routed layout

source flow/setup.tcl
load_stage route
set ::clock_tree_built 1
read_mode func
estimate_parasitics -global_routing

# Repair what the routed layout still misses, then route the changed nets again
global_route -start_incremental
remove_fillers
repair_timing -setup -setup_margin 0.02
repair_timing -hold -hold_margin 0.05
detailed_placement
global_route -end_incremental
detailed_route
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
connect_supplies
save_stage eco
