# Helmsman ports

source /opt/signoff/sdc.tcl

# Board drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 5.0 [all_outputs]

# Every port reaches a pad, so budgets count from the clock edge at its pin and the delays name the clock alone.

# ADC samples, both edges of adc_clk
if {!$test_clocking} {
    set adc_ports [get_ports {adc_data[*]}]
    set_input_delay -clock clk_sample -max 5.0 $adc_ports
    set_input_delay -clock clk_sample -min 0.0 $adc_ports
    set_input_delay -clock clk_sample -clock_fall -max 5.0 -add_delay $adc_ports
    set_input_delay -clock clk_sample -clock_fall -min 0.0 -add_delay $adc_ports
}

# DAC samples, both edges of the forwarded dac_clk
if {!$test_clocking} {
    set dac_ports [get_ports {dac_data[*]}]
    set_output_delay -clock clk_dac -max 5.0 $dac_ports
    set_output_delay -clock clk_dac -min 0.0 $dac_ports
    set_output_delay -clock clk_dac -clock_fall -max 5.0 -add_delay $dac_ports
    set_output_delay -clock clk_dac -clock_fall -min 0.0 -add_delay $dac_ports
}

# SPI at 45% of its period outside the chip
if {!$test_clocking} {
    set spi_period 50.0
    set spi_inputs [get_ports {spi_mosi spi_cs_n}]
    set_input_delay -clock clk_spi -max [expr {0.45 * $spi_period}] $spi_inputs
    set_input_delay -clock clk_spi -min 0.0 $spi_inputs
    set_output_delay -clock clk_spi -max [expr {0.45 * $spi_period}] [get_ports spi_miso]
    set_output_delay -clock clk_spi -min 0.0 [get_ports spi_miso]
}

# Status outputs
# sts_irq and sts_tx_en are levels that the host reads with no relation to any clock. Bound them to one core
# period from their registers and drop hold, since no receiving edge exists.
if {!$test_clocking} {
    set status_ports [get_ports {sts_irq sts_tx_en}]
    # Bound the status outputs to one core period (sampled asynchronously by the host)
    set_max_delay 7.299 -ignore_clock_latency -to $status_ports
    # Drop hold on the status outputs, because the host samples them with no clock of the chip
    set_false_path -hold -to $status_ports
}

# Scan ports
set scan_period 40.0
if {$helmsman_mode eq "shift"} {
    set_input_delay -clock clk_core -max [expr {0.2 * $scan_period}] [get_ports {scan_in[*]}]
    set_input_delay -clock clk_core -min 0.0 [get_ports {scan_in[*]}]
    set_output_delay -clock clk_core -max [expr {0.2 * $scan_period}] [get_ports {scan_out[*]}]
    set_output_delay -clock clk_core -min 0.0 [get_ports {scan_out[*]}]
} else {
    # Bound the scan ports to one shift period: with scan_en low their paths end on scan data pins that no flop
    # selects, and the tester drives and strobes them only in shift.
    set_max_delay $scan_period -from [get_ports {scan_in[*]}]
    # Bound the scan outputs to one shift period, since the tester strobes them only in shift
    set_max_delay $scan_period -to [get_ports {scan_out[*]}]
}

# Functional ports in shift and capture
# Under test the tester holds the functional inputs still and ignores the functional outputs. Bound them to one
# shift period so that their paths stay timed without a board budget.
if {$test_clocking} {
    # Bound the functional inputs to one shift period (held still by the tester)
    set_max_delay $scan_period -from [get_ports {adc_data[*] spi_cs_n spi_mosi}]
    # Bound the functional outputs to one shift period (not strobed by the tester)
    set_max_delay $scan_period -to [get_ports {dac_clk dac_data[*] spi_miso sts_irq sts_tx_en}]
}
