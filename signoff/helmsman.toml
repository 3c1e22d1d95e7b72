# Helmsman-TWTT chip level, flat

include = "signoff/helmsman.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth/helmsman_chip.v"
odb = "build/flow/final/helmsman_chip.odb"
gds = "build/flow/final/helmsman_chip.gds"

# pad libraries per corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# memories
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

# scan capture: every domain on clk_core at the tester's 25 MHz, scan_en low
[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# scan ports, timed in shift only
[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_pct = [0.0, 20.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_pct = [0.0, 20.0]

# board-side pins of the pads
[[timing.macro_pin]]
name = ["u_pad_*/pad"]
reason = "Boards load every output with 5 pF, above the output pad's Liberty limits of 2.1 pF and 1.2 ns but within its characterized tables, which reach 15 pF; every input is driven by the board's buffer into the pad's own capacitance, which gives edges near 3.9 ns at the pad that no cell on the chip can sharpen."

# scan added after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops are swapped in after the floorplan and the chains stitched after global placement; the RTL ties scan_out low."

# lockup latches between clock trees in the scan chains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "Each chain that passes from one clock tree to another does so through a lockup latch (sg13g2_dllrq_1), added at the stitch."

# crossings under test: every domain runs on clk_core
[[crossing]]
scheme = "static"
modes = ["capture"]
from = ["adc_data", "spi_mosi"]
reason = "In capture the tester holds the functional inputs still; they are applied before the capture edge and only the scan chains observe them."

[[crossing]]
scheme = "other"
modes = ["capture"]
from = ["rst_n"]
reason = "In test_mode every reset comes straight from rst_n, which the tester holds inactive through shift and capture."

# asynchronous inputs
[[crossing]]
scheme = "synchroniser"
from = ["pps_in"]
to = ["u_core.u_frontend.u_time_base.u_sync_pps.first_stage"]
reason = "An outside pin with no clock, taken into clk_sample by a two-flop synchronizer."

[[crossing]]
scheme = "synchroniser"
from = ["bist_mode"]
to = ["u_bist_mode_sync.first_stage"]
reason = "An outside pin with no clock, taken into clk_core by a two-flop synchronizer."

[[crossing]]
scheme = "other"
modes = ["func", "bist"]
from = ["rst_n"]
to = ["u_core.u_spi.u_shift.*"]
reason = "The SPI domain has no free-running clock, so rst_n clears its shift logic asynchronously, as spi_cs_n does, and the falling edge of spi_cs_n releases it ahead of the first spi_sclk edge by the stated lead. This holds because spi_cs_n is high while rst_n rises, as the Interface requires."

[[crossing]]
scheme = "reset"
modes = ["func", "bist"]
from = ["rst_n", "u_core.u_spi.u_registers.soft_rst_sample"]
reason = "The pad reset and the sample-path soft reset assert asynchronously and are released through one reset synchronizer per domain."

[[crossing]]
scheme = "other"
modes = ["func", "bist"]
from = ["spi_cs_n"]
reason = "spi_cs_n high resets the SPI shift logic asynchronously and its falling edge releases it; the host keeps the stated 25 ns lead to the first spi_sclk edge, so the release is timed by the protocol, not by a synchronizer."

# synchronized control: Gray pointers, handshakes and toggles
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_filter.u_dac_launch.drop_request", "u_core.u_filter.u_drop_sync.q",
        "u_core.u_filter.u_tx_fifo.rd_gray", "u_core.u_filter.u_tx_fifo.wr_gray",
        "u_core.u_filter.u_tx_fifo.u_rd_handshake.acknowledge", "u_core.u_filter.u_tx_fifo.u_rd_handshake.request",
        "u_core.u_filter.u_tx_fifo.u_wr_handshake.acknowledge", "u_core.u_filter.u_tx_fifo.u_wr_handshake.request",
        "u_core.u_frontend.u_rx_fifo.rd_gray", "u_core.u_frontend.u_rx_fifo.wr_gray",
        "u_core.u_frontend.u_rx_fifo.u_rd_handshake.acknowledge", "u_core.u_frontend.u_rx_fifo.u_rd_handshake.request",
        "u_core.u_frontend.u_rx_fifo.u_wr_handshake.acknowledge", "u_core.u_frontend.u_rx_fifo.u_wr_handshake.request",
        "u_core.u_frontend.u_time_base.adjust_acknowledge", "u_core.u_frontend.u_time_base.align_acknowledge",
        "u_core.u_frontend.u_time_base.pps_request", "u_core.u_frontend.u_time_control.adjust_request",
        "u_core.u_frontend.u_time_control.pps_acknowledge", "u_core.u_spi.u_registers.cfg_enable",
        "u_core.u_spi.u_registers.cfg_pps_align", "u_core.u_spi.u_shift.read_toggle", "u_core.u_spi.u_shift.write_toggle"]
reason = "Gray-coded FIFO pointers, four-phase reset handshakes, request and acknowledge toggles and quasi-static enables, each into a two-flop synchronizer."

# data held while a synchronized control qualifies it
[[crossing]]
scheme = "qualified"
from = ["u_core.u_frontend.u_rx_fifo.g_entry[*].entry_data", "u_core.u_filter.u_tx_fifo.g_entry[*].entry_data"]
reason = "FIFO words, read only where the synchronized write pointer shows them written."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_frontend.u_time_base.slot_start_count", "u_core.u_frontend.u_time_base.slot_start_frame"]
reason = "Held in clk_sample from a slot's first sample until the next slot, and read by the core when that first sample leaves the FIFO."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_frontend.u_time_base.pps_stamp", "u_core.u_frontend.u_time_control.adjust_value"]
reason = "Held until the four-phase handshake that carries them has been acknowledged."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.u_registers.cfg_slot_len", "u_core.u_spi.u_registers.cfg_int_len", "u_core.u_spi.u_registers.cfg_frame_slots"]
reason = "Taken by the time base when the synchronized enable rises; the host changes them only while the time base is disabled."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.u_shift.write_data", "u_core.u_spi.u_shift.write_addr", "u_core.u_spi.u_shift.read_addr"]
reason = "SPI words held while the synchronized write or read toggle announces them."

[[crossing]]
scheme = "other"
modes = ["func", "bist"]
from = ["u_core.u_spi.u_registers.read_data"]
reason = "The core answers a read within five core cycles of the synchronized request, raised at clock 8, and holds the word; the shift register takes it at clock 15, seven SPI periods later, so the protocol and not a synchronizer makes it stable. The bench reads every register at 20 MHz."

# decks as at a release: the extra rules leave out designs of over 10,000 cells there, and take most of an hour here
[decks]
extra_rules = false

# hand-off views kept in the repository, compared with the ones built from the final layout
[[rebuilt]]
committed = "doc/handoff/pads.txt"
built = "build/handoff/pads.txt"

[[rebuilt]]
committed = "doc/handoff/keepout.txt"
built = "build/handoff/keepout.txt"

[[rebuilt]]
committed = "doc/handoff/scan_chains.txt"
built = "build/handoff/scan_chains.txt"

[[rebuilt]]
committed = "doc/handoff/manifest.txt"
built = "build/handoff/manifest.txt"

[[rebuilt]]
committed = "doc/handoff/spares.txt"
built = "build/handoff/spares/spares.txt"
