rtl/helmsman_pkg.sv
rtl/clock_gate.sv
rtl/clock_mux.sv
rtl/sync_cell.sv
rtl/reset_mux.sv
rtl/reset_sync.sv
rtl/sram_fence.sv
rtl/sram_sp_64x64.sv
rtl/sram_sp_256x64.sv
rtl/sram_tp_256x32.sv
rtl/adc_capture.sv
rtl/async_fifo.sv
rtl/bit_decoder.sv
rtl/carrier_wipeoff.sv
rtl/code_delay_line.sv
rtl/code_nco.sv
rtl/correlator_lag.sv
rtl/dac_launch.sv
rtl/fifo_reset_handshake.sv
rtl/filter_divider.sv
rtl/filter_multiplier.sv
rtl/gold_generator.sv
rtl/kalman_filter.sv
rtl/message_loader.sv
rtl/peak_search.sv
rtl/ring_writer.sv
rtl/serial_divider.sv
rtl/shared_multiplier.sv
rtl/sincos_table.sv
rtl/spi_registers.sv
rtl/spi_shift.sv
rtl/steer_offset.sv
rtl/steering.sv
rtl/time_base.sv
rtl/time_control.sv
rtl/twoway_difference.sv
rtl/tx_message.sv
rtl/tx_nco.sv
rtl/helmsman_frontend.sv
rtl/helmsman_bank.sv
rtl/helmsman_track.sv
rtl/helmsman_meas.sv
rtl/helmsman_filter.sv
rtl/helmsman_spi.sv
rtl/helmsman_mbist.sv
rtl/helmsman_core.sv
rtl/helmsman_chip.sv
