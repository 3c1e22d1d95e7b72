# Helmsman crossings and asynchronous inputs

# Clock-domain crossings
# The three clock sources are asynchronous. Every path between them goes through a synchronizer: the Gray pointers
# of the two FIFOs between clk_sample and clk_core, and the SPI word toggle with its held word between clk_spi and
# clk_core. Bound each crossing to one core period so that the Gray bits arrive within one capture cycle of each
# other, and drop hold, which has no meaning between unrelated edges.
if {!$test_clocking} {
    foreach {launch capture} {clk_sample clk_core clk_core clk_sample clk_spi clk_core clk_core clk_spi} {
        # Bound the crossing from launch to capture (asynchronous clocks, synchronized on capture)
        set_max_delay 7.299 -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
        # Drop hold on the crossing, because the two edges have no fixed phase
        set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
    }
}

# Asynchronous inputs
# pps_in enters a two-flop synchronizer on clk_sample and bist_mode one on clk_core. Bound each from its pad to one
# core period and drop hold, since the board drives them with no relation to any clock.
set core_period [expr {$test_clocking ? 40.0 : 7.299}]
set async_inputs [get_ports {pps_in bist_mode}]
# Bound the asynchronous inputs to one core period (synchronized on capture)
set_max_delay $core_period -ignore_clock_latency -from $async_inputs
# Drop hold on the asynchronous inputs, because the board drives them with no clock
set_false_path -hold -from $async_inputs

# Pad reset
# Synthesis folds each reset synchronizer's output into rst_n AND the synchronized release, so rst_n reaches the
# reset pins directly, but only to assert them: a rise of rst_n can release a register only after two clk_core edges
# through the synchronizer. Bound rst_n to two core periods, which also covers the SPI port that it clears directly,
# and drop hold. In shift and capture every reset comes straight from rst_n, and one tester period bounds it.
set reset_bound [expr {$test_clocking ? 40.0 : 2 * 7.299}]
# Bound the pad reset by the synchronizer's two-edge release (asserted asynchronously)
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports rst_n]
# Drop hold on the pad reset, because the board drives it with no clock
set_false_path -hold -from [get_ports rst_n]
