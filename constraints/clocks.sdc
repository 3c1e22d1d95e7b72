# Helmsman clocks

# Mode setting comes from the mode file that sources this one
if {![info exists helmsman_mode]} {
    error "source func.sdc, shift.sdc or bist.sdc, not clocks.sdc"
}

# Core clock
if {$helmsman_mode eq "shift"} {
    create_clock -name clk_core -period 40.0 [get_ports clk_core]
} else {
    create_clock -name clk_core -period 7.299 [get_ports clk_core]
}

# Sample, SPI and DAC clocks
# In shift the sample and SPI domains run on clk_core through the clock muxes, so these clocks exist only in func and bist.
if {$helmsman_mode ne "shift"} {
    create_clock -name clk_sample -period 25.0 [get_ports adc_clk]
    create_clock -name clk_spi -period 50.0 [get_ports spi_sclk]
    create_generated_clock -name clk_dac -source [get_ports adc_clk] -master_clock clk_sample -divide_by 1 [get_ports dac_clk]
}

# Uncertainty
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
