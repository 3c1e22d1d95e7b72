# Helmsman scan capture mode

set helmsman_mode capture
source constraints/clocks.sdc

# Test pins
# test_mode is high, so every domain runs on clk_core and every reset comes from rst_n, as in shift.
set_case_analysis 1 [get_ports test_mode]
# scan_en is low for the capture cycle, so every flop takes its functional input and paths between the functional
# domains are timed as the one clock that they share under test.
set_case_analysis 0 [get_ports scan_en]

source constraints/io.sdc
source constraints/crossings.sdc
