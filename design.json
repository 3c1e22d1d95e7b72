{
 "top": "helmsman_chip",
 "files": [
  "rtl/helmsman_pkg.sv",
  "rtl/clock_gate.sv",
  "rtl/clock_mux.sv",
  "rtl/sync_cell.sv",
  "rtl/reset_mux.sv",
  "rtl/reset_sync.sv",
  "rtl/sram_fence.sv",
  "rtl/sram_sp_64x64.sv",
  "rtl/sram_sp_256x64.sv",
  "rtl/sram_tp_256x32.sv",
  "rtl/adc_capture.sv",
  "rtl/async_fifo.sv",
  "rtl/bit_decoder.sv",
  "rtl/carrier_wipeoff.sv",
  "rtl/code_delay_line.sv",
  "rtl/code_nco.sv",
  "rtl/correlator_lag.sv",
  "rtl/dac_launch.sv",
  "rtl/fifo_reset_handshake.sv",
  "rtl/filter_divider.sv",
  "rtl/filter_multiplier.sv",
  "rtl/gold_generator.sv",
  "rtl/kalman_filter.sv",
  "rtl/message_loader.sv",
  "rtl/peak_search.sv",
  "rtl/ring_writer.sv",
  "rtl/serial_divider.sv",
  "rtl/shared_multiplier.sv",
  "rtl/sincos_table.sv",
  "rtl/spi_registers.sv",
  "rtl/spi_shift.sv",
  "rtl/steer_offset.sv",
  "rtl/steering.sv",
  "rtl/time_base.sv",
  "rtl/time_control.sv",
  "rtl/twoway_difference.sv",
  "rtl/tx_message.sv",
  "rtl/tx_nco.sv",
  "rtl/helmsman_frontend.sv",
  "rtl/helmsman_bank.sv",
  "rtl/helmsman_track.sv",
  "rtl/helmsman_meas.sv",
  "rtl/helmsman_filter.sv",
  "rtl/helmsman_spi.sv",
  "rtl/helmsman_mbist.sv",
  "rtl/helmsman_core.sv",
  "rtl/helmsman_chip.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 7.299,
   "target_ns": 7.299
  },
  {
   "port": "adc_clk",
   "period_ns": 25.0,
   "target_ns": 25.0
  },
  {
   "port": "spi_sclk",
   "period_ns": 50.0,
   "target_ns": 50.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "bench": {
  "top": "helmsman_tb",
  "files": [
   "tb/helmsman_model_pkg.sv",
   "tb/spi_host.sv",
   "tb/adc_source.sv",
   "tb/dac_monitor.sv",
   "tb/helmsman_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=smoke,enable_align",
   "+test=resets +seed=1",
   "+test=bist",
   "+test=ring,snap_overrun",
   "+test=workload",
   "+test=track,carrier_sign",
   "+test=twoway",
   "+test=steer",
   "+test=frame,lead_adjust",
   "+test=lags,pps_update",
   "+test=search",
   "+test=unheld"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "tb/helmsman_model_pkg.sv",
 "macros": [
  "RM_IHPSG13_1P_64x64_c2_bm_bist",
  "RM_IHPSG13_1P_256x64_c2_bm_bist",
  "RM_IHPSG13_2P_256x32_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/config.tcl",
  "sdc": [
   "constraints/func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_correlated_pct",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
