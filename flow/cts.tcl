# Helmsman clock tree

source flow/setup.tcl
load_stage place
read_mode func

# Build the trees
# The kit's fanout limit of 8 binds the tree too, so leaves take clusters of 8 at most. Skew is bounded so that the
# builder does not spend it on timing.
set_wire_rc -clock -layer Metal4
clock_tree_synthesis -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
    -sink_clustering_enable -sink_clustering_size 8 -max_skew 0.15
set_propagated_clock [all_clocks]
set ::clock_tree_built 1

# Read the constraints again, now against the tree, and repair
read_mode func
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement -verbose
connect_supplies
report_clock_skew
report_worst_slack -max
report_worst_slack -min

save_stage cts
