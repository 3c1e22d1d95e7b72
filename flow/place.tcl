# Helmsman global placement

source flow/setup.tcl
source flow/scan.tcl
load_stage pdn
read_mode func
set_thread_count $::env(FLOW_THREADS)

# Place for wire length, then stitch the chains by location
global_placement -density $place_density -random_seed 1
stitch_scan_chains
connect_supplies

# Place again from there, driven by timing
global_placement -incremental -timing_driven -density $place_density -random_seed 1

# Repair slew, capacitance and fanout, which also builds the scan enable tree, and legalize
estimate_parasitics -placement
repair_design

# Repair setup on the slow corner before the tree; hold waits for the tree
repair_timing -setup -setup_margin 0.05
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
check_placement -verbose
connect_supplies

save_stage place
write_verilog $build/place/helmsman_chip.v
