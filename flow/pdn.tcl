# Helmsman power grid

source flow/setup.tcl
source flow/supply_pads.tcl
load_stage floorplan
connect_supplies

# Core grid
# Metal1 rails under the rows, TopMetal1 straps upright and TopMetal2 across, and a ring on both top metals with
# VDD outside, next to the pads.
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core_grid -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths {10.0 10.0} -spacings {6.0 6.0} \
    -pad_offsets {14.0 14.0} -add_connect -starts_with GROUND
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 4.0 -spacing 21.0 -pitch 50.0 -offset 12.0 -extend_to_core_ring
# Keep TopMetal2 straps 10 um apart, over the 5 um that the kit asks beside lines wider than 5 um
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 6.0 -spacing 24.0 -pitch 60.0 -offset 15.0 -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# Macro grid
# The macros' supply pins run upright on Metal4: Metal5 straps cross them and climb to the TopMetal1 straps.
set macro_cells {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
define_pdn_grid -macro -name macro_grid -cells $macro_cells -grid_over_boundary -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid macro_grid -layer Metal5 -width 2.0 -spacing 4.0 -pitch 16.0 -offset 4.0
add_pdn_connect -grid macro_grid -layers {Metal4 Metal5}
add_pdn_connect -grid macro_grid -layers {Metal5 TopMetal1}

pdngen
connect_supply_pads
catch {check_power_grid -net VDD}
catch {check_power_grid -net VSS}

save_stage pdn
