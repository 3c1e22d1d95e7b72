# Helmsman scan shift mode

set helmsman_mode shift
source constraints/clocks.sdc

# Test pins
# test_mode is high, so the sample and SPI domains and every reset come from clk_core and rst_n.
set_case_analysis 1 [get_ports test_mode]
# scan_en is high while the chains shift.
set_case_analysis 1 [get_ports scan_en]

source constraints/io.sdc
source constraints/crossings.sdc
