# Layout with spare groups and filler

# Add a spare group near the centre of every 200 um square of the core that has room, legalize, and fill the rows. CASE_SKIP names
# one square ("column row") to leave without a group, and CASE_FILLER lists the filler masters.
source flow/setup.tcl
read_views
read_def $::env(CASE_DEF)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set skip [expr {[info exists ::env(CASE_SKIP)] ? $::env(CASE_SKIP) : ""}]
set group_masters {sg13g2_dfrbpq_1 sg13g2_dfrbpq_1 sg13g2_mux2_1 sg13g2_mux2_1 sg13g2_nand2_1 sg13g2_nand2_1
                   sg13g2_nor2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_inv_1 sg13g2_and2_1 sg13g2_or2_1}

# Place each group at the free spot nearest its square's centre, away from macros and the keep-out
set core [$block getCoreArea]
set step [expr {round(200.0 * $dbu)}]
set margin [expr {round(15.0 * $dbu)}]
set blocked [list [list [$core xMin] [$core yMin] [expr {[$core xMin] + round($keepout_side * $dbu)}] [expr {[$core yMin] + round($keepout_side * $dbu)}]]]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
proc free_spot {x1 y1 x2 y2} {
    global blocked margin core
    if {$x1 < [$core xMin] + $margin || $y1 < [$core yMin] + $margin} { return 0 }
    if {$x2 > [$core xMax] - $margin || $y2 > [$core yMax] - $margin} { return 0 }
    foreach box $blocked {
        lassign $box bx1 by1 bx2 by2
        if {$x1 < $bx2 + $margin && $bx1 - $margin < $x2 && $y1 < $by2 + $margin && $by1 - $margin < $y2} { return 0 }
    }
    return 1
}
set width [expr {round(30.0 * $dbu)}]
set height [expr {round(12.0 * $dbu)}]
set groups 0
for {set column 0} {[$core xMin] + $column * $step < [$core xMax]} {incr column} {
    for {set row 0} {[$core yMin] + $row * $step < [$core yMax]} {incr row} {
        if {"$column $row" eq $skip} continue
        set tile_x [expr {[$core xMin] + $column * $step}]
        set tile_y [expr {[$core yMin] + $row * $step}]
        set spots {}
        for {set dx 0} {$dx < $step} {incr dx [expr {10 * $dbu}]} {
            for {set dy 0} {$dy < $step} {incr dy [expr {10 * $dbu}]} {
                lappend spots [list [expr {abs($dx - $step / 2) + abs($dy - $step / 2)}] [expr {$tile_x + $dx}] [expr {$tile_y + $dy}]]
            }
        }
        set found 0
        foreach spot [lsort -integer -index 0 $spots] {
            lassign $spot distance x y
            if {[free_spot $x $y [expr {$x + $width}] [expr {$y + $height}]]} { set found 1; break }
        }
        if {!$found} continue
        set name "spare_${column}_${row}"
        set low [odb::dbNet_create $block ${name}_low]
        set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] ${name}_tie]
        [$tie findITerm L_LO] connect $low
        set members [list $tie]
        set index 0
        foreach master $group_masters {
            set inst [odb::dbInst_create $block [$db findMaster $master] ${name}_$index]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} { $iterm connect $low }
            }
            lappend members $inst
            incr index
        }
        set offset 0
        set line 0
        foreach inst $members {
            if {$offset > $width} {
                set offset 0
                incr line
            }
            $inst setLocation [expr {$x + $offset}] [expr {$y + $line * round($row_height * $dbu)}]
            $inst setPlacementStatus PLACED
            incr offset [[$inst getMaster] getWidth]
        }
        incr groups
    }
}
puts "spare_layout: $groups spare groups"

connect_supplies
detailed_placement
filler_placement $::env(CASE_FILLER)
write_def $::env(CASE_OUTPUT)
puts "spare_layout: wrote $::env(CASE_OUTPUT)"
