#!/bin/bash
# Kit simulation models

# Print the kit's models of the cells, pads and SRAMs that the chip instantiates
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
echo $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
echo $kit/sg13g2_stdcell/verilog/sg13g2_udp.v
echo $kit/sg13g2_io/verilog/sg13g2_io.v
for macro in RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist \
             RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal; do
    echo $kit/sg13g2_sram/verilog/$macro.v
done
