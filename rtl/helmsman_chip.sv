// Helmsman chip top

module helmsman_chip (
  // west: ADC
  input  wire       adc_clk,
  input  wire [5:0] adc_data,

  // east: DAC
  output wire       dac_clk,
  output wire [9:0] dac_data,

  // north: SPI, PPS and status
  input  wire       spi_sclk,
  input  wire       spi_cs_n,
  input  wire       spi_mosi,
  output wire       spi_miso,
  input  wire       pps_in,
  output wire       sts_irq,
  output wire       sts_tx_en,

  // south: clock, reset and test
  input  wire       clk_core,
  input  wire       rst_n,
  input  wire       test_mode,
  input  wire       scan_en,
  input  wire       bist_mode,
  input  wire [3:0] scan_in,
  output wire [3:0] scan_out
);

  // Core side of the pads
  logic adc_clk_core;
  logic [5:0] adc_data_core;
  logic [9:0] dac_data_core;
  logic spi_sclk_core;
  logic spi_cs_n_core;
  logic spi_mosi_core;
  logic spi_miso_core;
  logic pps_in_core;
  logic sts_irq_core;
  logic sts_tx_en_core;
  logic clk_core_pad;
  logic rst_n_core;
  logic test_mode_core;
  logic scan_en_core;
  logic bist_mode_core;

  // Clocks and resets of the core
  logic clk_sample;
  logic clk_spi;
  logic rst_core_n;
  logic bist_mode_sync;

  // Scan chains are stitched after placement, so the RTL reads no scan input
  logic [3:0] scan_in_unused;

  // West input pads
  sg13g2_IOPadIn u_pad_adc_clk (
    .pad (adc_clk),
    .p2c (adc_clk_core)
  );

  sg13g2_IOPadIn u_pad_adc_data0 (
    .pad (adc_data[0]),
    .p2c (adc_data_core[0])
  );

  sg13g2_IOPadIn u_pad_adc_data1 (
    .pad (adc_data[1]),
    .p2c (adc_data_core[1])
  );

  sg13g2_IOPadIn u_pad_adc_data2 (
    .pad (adc_data[2]),
    .p2c (adc_data_core[2])
  );

  sg13g2_IOPadIn u_pad_adc_data3 (
    .pad (adc_data[3]),
    .p2c (adc_data_core[3])
  );

  sg13g2_IOPadIn u_pad_adc_data4 (
    .pad (adc_data[4]),
    .p2c (adc_data_core[4])
  );

  sg13g2_IOPadIn u_pad_adc_data5 (
    .pad (adc_data[5]),
    .p2c (adc_data_core[5])
  );


  // North input pads
  sg13g2_IOPadIn u_pad_spi_sclk (
    .pad (spi_sclk),
    .p2c (spi_sclk_core)
  );

  sg13g2_IOPadIn u_pad_spi_cs_n (
    .pad (spi_cs_n),
    .p2c (spi_cs_n_core)
  );

  sg13g2_IOPadIn u_pad_spi_mosi (
    .pad (spi_mosi),
    .p2c (spi_mosi_core)
  );

  sg13g2_IOPadIn u_pad_pps_in (
    .pad (pps_in),
    .p2c (pps_in_core)
  );


  // South input pads
  sg13g2_IOPadIn u_pad_clk_core (
    .pad (clk_core),
    .p2c (clk_core_pad)
  );

  sg13g2_IOPadIn u_pad_rst_n (
    .pad (rst_n),
    .p2c (rst_n_core)
  );

  sg13g2_IOPadIn u_pad_test_mode (
    .pad (test_mode),
    .p2c (test_mode_core)
  );

  sg13g2_IOPadIn u_pad_scan_en (
    .pad (scan_en),
    .p2c (scan_en_core)
  );

  sg13g2_IOPadIn u_pad_bist_mode (
    .pad (bist_mode),
    .p2c (bist_mode_core)
  );

  sg13g2_IOPadIn u_pad_scan_in0 (
    .pad (scan_in[0]),
    .p2c (scan_in_unused[0])
  );

  sg13g2_IOPadIn u_pad_scan_in1 (
    .pad (scan_in[1]),
    .p2c (scan_in_unused[1])
  );

  sg13g2_IOPadIn u_pad_scan_in2 (
    .pad (scan_in[2]),
    .p2c (scan_in_unused[2])
  );

  sg13g2_IOPadIn u_pad_scan_in3 (
    .pad (scan_in[3]),
    .p2c (scan_in_unused[3])
  );


  // East output pads
  sg13g2_IOPadOut16mA u_pad_dac_clk (
    .pad (dac_clk),
    .c2p (clk_sample)
  );

  sg13g2_IOPadOut16mA u_pad_dac_data0 (
    .pad (dac_data[0]),
    .c2p (dac_data_core[0])
  );

  sg13g2_IOPadOut16mA u_pad_dac_data1 (
    .pad (dac_data[1]),
    .c2p (dac_data_core[1])
  );

  sg13g2_IOPadOut16mA u_pad_dac_data2 (
    .pad (dac_data[2]),
    .c2p (dac_data_core[2])
  );

  sg13g2_IOPadOut16mA u_pad_dac_data3 (
    .pad (dac_data[3]),
    .c2p (dac_data_core[3])
  );

  sg13g2_IOPadOut16mA u_pad_dac_data4 (
    .pad (dac_data[4]),
    .c2p (dac_data_core[4])
  );

  sg13g2_IOPadOut16mA u_pad_dac_data5 (
    .pad (dac_data[5]),
    .c2p (dac_data_core[5])
  );

  sg13g2_IOPadOut16mA u_pad_dac_data6 (
    .pad (dac_data[6]),
    .c2p (dac_data_core[6])
  );

  sg13g2_IOPadOut16mA u_pad_dac_data7 (
    .pad (dac_data[7]),
    .c2p (dac_data_core[7])
  );

  sg13g2_IOPadOut16mA u_pad_dac_data8 (
    .pad (dac_data[8]),
    .c2p (dac_data_core[8])
  );

  sg13g2_IOPadOut16mA u_pad_dac_data9 (
    .pad (dac_data[9]),
    .c2p (dac_data_core[9])
  );


  // North output pads
  sg13g2_IOPadOut16mA u_pad_spi_miso (
    .pad (spi_miso),
    .c2p (spi_miso_core)
  );

  sg13g2_IOPadOut16mA u_pad_sts_irq (
    .pad (sts_irq),
    .c2p (sts_irq_core)
  );

  sg13g2_IOPadOut16mA u_pad_sts_tx_en (
    .pad (sts_tx_en),
    .c2p (sts_tx_en_core)
  );


  // South output pads
  sg13g2_IOPadOut16mA u_pad_scan_out0 (
    .pad (scan_out[0]),
    .c2p (1'b0)
  );

  sg13g2_IOPadOut16mA u_pad_scan_out1 (
    .pad (scan_out[1]),
    .c2p (1'b0)
  );

  sg13g2_IOPadOut16mA u_pad_scan_out2 (
    .pad (scan_out[2]),
    .c2p (1'b0)
  );

  sg13g2_IOPadOut16mA u_pad_scan_out3 (
    .pad (scan_out[3]),
    .c2p (1'b0)
  );


  // Supply pads, kept although nothing in the netlist reads them
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_west0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_west1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_east ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_west0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_west1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_east ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_north ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_south ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_west ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_west ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south ();

  // Clocks: test_mode runs the sample and SPI domains on clk_core for scan
  clock_mux u_sample_clock_mux (
    .clk0    (adc_clk_core),
    .clk1    (clk_core_pad),
    .select  (test_mode_core),
    .clk_out (clk_sample)
  );

  clock_mux u_spi_clock_mux (
    .clk0    (spi_sclk_core),
    .clk1    (clk_core_pad),
    .select  (test_mode_core),
    .clk_out (clk_spi)
  );

  // Core reset and the BIST request
  reset_sync u_core_reset_sync (
    .clk       (clk_core_pad),
    .rst_n     (rst_n_core),
    .test_mode (test_mode_core),
    .rst_out_n (rst_core_n)
  );

  sync_cell u_bist_mode_sync (
    .clk   (clk_core_pad),
    .rst_n (rst_core_n),
    .d     (bist_mode_core),
    .q     (bist_mode_sync)
  );

  helmsman_core u_core (
    .clk_core   (clk_core_pad),
    .clk_sample (clk_sample),
    .clk_spi    (clk_spi),
    .rst_n_pad  (rst_n_core),
    .rst_core_n (rst_core_n),
    .test_mode  (test_mode_core),
    .scan_en    (scan_en_core),
    .bist_mode  (bist_mode_sync),
    .adc_data   (adc_data_core),
    .pps_in     (pps_in_core),
    .dac_data   (dac_data_core),
    .spi_cs_n   (spi_cs_n_core),
    .spi_mosi   (spi_mosi_core),
    .spi_miso   (spi_miso_core),
    .sts_irq    (sts_irq_core),
    .sts_tx_en  (sts_tx_en_core)
  );

endmodule
