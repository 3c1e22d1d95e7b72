# Helmsman hand-off views from the final layout

source flow/setup.tcl

# HANDOFF_DEF names the final layout, HANDOFF_OUT the folder of the views
set layout $::env(HANDOFF_DEF)
set out $::env(HANDOFF_OUT)
file mkdir $out
puts "handoff: reading $layout"
read_views
read_def $layout
set block [ord::get_db_block]

# Write the logical netlist and the one with supplies
# The logical netlist leaves out the cells that hold no logic (fill, decap, I/O filler), as a simulator or a timer
# wants it. The netlist with supplies keeps every cell of the layout, as LVS sees it.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[string match sg13g2_fill_* [$master getName]] || [string match sg13g2_decap_* [$master getName]] ||
            [string match sg13g2_Filler* [$master getName]]} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical $out/helmsman_chip.v
write_verilog -include_pwr_gnd $out/helmsman_chip_pwr.v
puts "handoff: wrote the netlists, [llength $physical] cell kinds left out of the logical one"

# Give VDD and VSS their bond pads as pins, as IOVDD and IOVSS have, in place of the grid's top straps
# The layout feeds the sign-off's grid checks over the straps, but the package sees the bond pads. This changes the
# session's copy only, after the netlists are written.
foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    foreach pin [$bterm getBPins] { odb::dbBPin_destroy $pin }
    set layer [[ord::get_db_tech] findLayer TopMetal2]
    set count 0
    foreach iterm [[$block findNet $name] getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] ne "bondpad_70x70"} continue
        set box [$inst getBBox]
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $pin setPlacementStatus FIRM
        incr count
    }
    if {$count != 5} { error "handoff: $count bond pads on $name, the pad ring has 5" }
}

# Write the abstract
write_abstract_lef $out/helmsman_chip.lef
puts "handoff: wrote the abstract"
