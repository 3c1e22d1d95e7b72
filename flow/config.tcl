# Helmsman layout settings

# Core outline
# The core is square and sized for 52% utilization of standard cells plus macros over the whole core, keep-out
# included: side = sqrt((cells + macros) / 0.52). The eight macros take 0.581 mm2 (4 x 784.48 x 64.36,
# 2 x 784.48 x 118.78 and 2 x 702.83 x 136.97 um). The placed design with scan flops and clock gates holds
# 1.058 mm2 of cells at LAG_COUNT 32, so the core needs 3.152 mm2, a side of 1,775 um. The nearest step, 59 x 30.24,
# gives 1,784.16 um and 51.5%; 58 steps would give 53.3%. The outline is fixed at RTL freeze.
# The side is a whole number of 30.24 um steps, the least common multiple of the site width (0.48 um) and the row
# height (3.78 um), so that rows and sites fill it exactly.
set core_side 1784.16
set site_width 0.48
set row_height 3.78

# Die and pad ring
# From the die edge: 70 um to the seal ring side of the bond pads, 70 um of bond pad, 180 um of pad cell, then
# about 40 um for the core ring. The margin is twelve 30.24 um steps (362.88 um), so that the core corner lies on
# the site, row and track grids, which gives a die of 2,509.92 um.
set pad_ring_offset 140.0
set pad_height 180.0
set pad_width 80.0
set core_margin 362.88
set die_side [expr {$core_side + 2 * $core_margin}]

# Keep-out for the process monitor and trim fuses at the southwest corner
# The side is one fifth of the core side rounded up to whole rows, 95 rows or 359.10 um, so that no row, cell or
# wire reaches into the fifth. The same side holds in x, where the rows beside it start at its edge.
set keepout_side [format %.2f [expr {int(ceil($core_side / 5.0 / $row_height - 1e-9)) * $row_height}]]

# Macro column
# Pairs of macros face each other across a channel of 120 um, which holds their registers and hold cells. A
# channel leaves through its west opening on Metal3 and Metal5 only: 120 um gives about 570 tracks for some
# 280 nets (under 55% use), where 80 um gave 74%. The column is 1,249 um tall.
set channel_width 120.0
set macro_halo 4.0
set macro_column {
    u_ring_ram0   R0
    u_ring_ram1   MX
    u_report_ram0 R0
    u_report_ram1 MX
    u_loop_ram0   R0
    u_loop_ram1   MX
    u_loop_ram2   R0
    u_loop_ram3   MX
}

# Pad order by side, west to east and south to north
set pads_south {clk_core rst_n test_mode scan_en bist_mode VDD VSS scan_in[0] scan_in[1] scan_in[2] scan_in[3]
                IOVDD IOVSS scan_out[0] scan_out[1] scan_out[2] scan_out[3]}
set pads_west {VDD VSS IOVDD IOVSS adc_data[0] adc_data[1] adc_data[2] adc_clk adc_data[3] adc_data[4] adc_data[5] VDD VSS}
set pads_east {dac_data[0] dac_data[1] dac_data[2] dac_data[3] dac_data[4] dac_clk dac_data[5] dac_data[6] dac_data[7]
               dac_data[8] dac_data[9] VDD VSS IOVDD IOVSS}
set pads_north {VDD VSS spi_sclk spi_cs_n spi_mosi spi_miso pps_in sts_irq sts_tx_en IOVDD IOVSS}

# Signal routing layers
set signal_layers Metal2-Metal5
set blocked_layers {Metal1 Metal2 Metal3 Metal4 Metal5}

# Placement
set place_density 0.60
