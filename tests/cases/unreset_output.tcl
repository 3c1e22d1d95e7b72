# Output from a register without reset

# Drive sts_tx_en from a flop that has no reset and only holds its own value, so it stays unknown
source flow/setup.tcl
read_views
read_verilog $::env(CASE_NETLIST)
link_design helmsman_chip
set block [ord::get_db_block]
set db [ord::get_db]

# Find the pads of sts_tx_en and clk_core
proc pad_iterm {port pin} {
    foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
        set inst [$iterm getInst]
        if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} { return [$inst findITerm $pin] }
    }
    error "no pad on $port"
}
set output_pin [pad_iterm sts_tx_en c2p]
set clock [[pad_iterm clk_core p2c] getNet]

# Add the flop and a tie cell for its reset pin
set flop [odb::dbInst_create $block [$db findMaster sg13g2_dfrbpq_1] case_unreset_flop]
set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] case_unreset_tie]
set held [odb::dbNet_create $block case_unreset_q]
set high [odb::dbNet_create $block case_unreset_high]
[$tie findITerm L_HI] connect $high
[$flop findITerm RESET_B] connect $high
[$flop findITerm CLK] connect $clock
[$flop findITerm D] connect $held
[$flop findITerm Q] connect $held
$output_pin disconnect
$output_pin connect $held

write_verilog $::env(CASE_OUTPUT)
puts "unreset_output: sts_tx_en now comes from case_unreset_flop"
