# Helmsman functional mode

set helmsman_mode func
source constraints/clocks.sdc

# Test pins
# test_mode is a static strap that selects the functional clocks and resets in operation.
set_case_analysis 0 [get_ports test_mode]
# scan_en is low in operation, so every scan flop takes its functional input.
set_case_analysis 0 [get_ports scan_en]

source constraints/io.sdc
source constraints/crossings.sdc
