# Helmsman-TWTT chip level, flat

include = "signoff/helmsman.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth/helmsman_chip.v"
def = "build/flow/place/helmsman_chip.def"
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

# board load above the output pads' Liberty limits
[[timing.macro_pin]]
name = ["u_pad_dac_clk/pad", "u_pad_dac_data*/pad", "u_pad_spi_miso/pad", "u_pad_sts_irq/pad", "u_pad_sts_tx_en/pad", "u_pad_scan_out*/pad"]
reason = "Boards load every output with 5 pF, above the output pad's Liberty limits of 2.1 pF and 1.2 ns but within its characterized tables, which reach 15 pF."

# scan added after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops are swapped in after the floorplan and the chains stitched after global placement; the RTL ties scan_out low."
