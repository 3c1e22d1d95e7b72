# Helmsman supply pad straps

# Supply wires of a layer as {net x1 y1 x2 y2 type}
proc supply_shapes {layer} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $layer} continue
                lappend found [list [$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box getWireShapeType]]
            }
        }
    }
    return $found
}

proc overlaps {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}
}

# Fill an overlap with TopVia2 cuts on a 1.96 um pitch, 1 um inside its edges
proc via_array {swire box} {
    set tech [ord::get_db_tech]
    set via [$tech findVia TopVia2EWNS]
    set dbu [$tech getDbUnitsPerMicron]
    set pitch [expr {round(1.96 * $dbu)}]
    set inset [expr {round(1.0 * $dbu)}]
    lassign $box x1 y1 x2 y2
    set count 0
    for {set x [expr {$x1 + $inset}]} {$x <= $x2 - $inset} {incr x $pitch} {
        for {set y [expr {$y1 + $inset}]} {$y <= $y2 - $inset} {incr y $pitch} {
            odb::dbSBox_create $swire $via $x $y STRIPE
            incr count
        }
    }
    return $count
}

# Strap each core supply pad to its ring line
# The kit's supply pads keep their core-side pins 2 to 40 um inside the pad edge, so the grid builder finds no pin
# facing the ring and draws nothing. Join each core supply pad to its net's ring line by hand: VDD pads from their
# TopMetal2 pin, VSS pads from their TopMetal1 rail, with TopVia2 arrays where a strap meets the other top metal.
proc connect_supply_pads {} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set dbu [$tech getDbUnitsPerMicron]
    set top1 [$tech findLayer TopMetal1]
    set top2 [$tech findLayer TopMetal2]
    set core [$block getCoreArea]
    set width [expr {round(20.0 * $dbu)}]
    set step [expr {round(0.5 * $dbu)}]
    set gap2 [expr {round(5.0 * $dbu)}]
    set gap1 [expr {round(2.0 * $dbu)}]
    set shapes [dict create $top1 [supply_shapes $top1] $top2 [supply_shapes $top2]]
    set joined 0

    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {$master eq "sg13g2_IOPadVdd"} {
            set net VDD
            set start 141.5
        } elseif {$master eq "sg13g2_IOPadVss"} {
            set net VSS
            set start 160.0
        } else {
            continue
        }
        set box [$inst getBBox]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] px1 py1 px2 py2
        if {$py2 <= [$core yMin]} {
            set side south
        } elseif {$py1 >= [$core yMax]} {
            set side north
        } elseif {$px2 <= [$core xMin]} {
            set side west
        } else {
            set side east
        }
        set upright [expr {$side in {south north}}]

        # Find the net's ring line on this side
        set ring_layer [expr {$upright ? $top2 : $top1}]
        set line {}
        foreach shape [dict get $shapes $ring_layer] {
            lassign $shape owner x1 y1 x2 y2 type
            if {$owner ne $net || $type ne "RING"} continue
            switch $side {
                south { set fits [expr {$y2 <= [$core yMin] && $x2 - $x1 > $y2 - $y1}] }
                north { set fits [expr {$y1 >= [$core yMax] && $x2 - $x1 > $y2 - $y1}] }
                west  { set fits [expr {$x2 <= [$core xMin] && $y2 - $y1 > $x2 - $x1}] }
                east  { set fits [expr {$x1 >= [$core xMax] && $y2 - $y1 > $x2 - $x1}] }
            }
            if {$fits} { set line [list $x1 $y1 $x2 $y2] }
        }
        if {$line eq ""} { error "supply pads: no $net ring line on the $side side" }
        lassign $line lx1 ly1 lx2 ly2

        # VSS crosses the outer VDD line on TopMetal1 at north and south, every other strap runs on TopMetal2
        set layer [expr {$upright && $net eq "VSS" ? $top1 : $top2}]
        set gap [expr {$layer eq $top2 ? $gap2 : $gap1}]
        set depth [expr {round($start * $dbu)}]
        switch $side {
            south { set span [list [expr {$py1 + $depth}] $ly2] }
            north { set span [list $ly1 [expr {$py2 - $depth}]] }
            west  { set span [list [expr {$px1 + $depth}] $lx2] }
            east  { set span [list $lx1 [expr {$px2 - $depth}]] }
        }
        set along [expr {$upright ? [list $px1 $px2] : [list $py1 $py2]}]
        set low [expr {[lindex $along 0] + round(7.5 * $dbu)}]
        set high [expr {[lindex $along 1] - round(7.5 * $dbu)}]

        # Slide the strap along the pad until it clears every wire of the other net
        set strap {}
        for {set at $low} {$at + $width <= $high} {incr at $step} {
            set rect [expr {$upright ? [list $at {*}[lindex $span 0] [expr {$at + $width}] {*}[lindex $span 1]] :
                                      [list [lindex $span 0] $at [lindex $span 1] [expr {$at + $width}]]}]
            lassign $rect x1 y1 x2 y2
            set rect [list $x1 $y1 $x2 $y2]
            if {$upright} { set rect [list $at [lindex $span 0] [expr {$at + $width}] [lindex $span 1]] } else { set rect [list [lindex $span 0] $at [lindex $span 1] [expr {$at + $width}]] }
            lassign $rect x1 y1 x2 y2
            set clear 1
            foreach shape [dict get $shapes $layer] {
                lassign $shape owner sx1 sy1 sx2 sy2
                if {$owner eq $net} continue
                if {[overlaps [list [expr {$x1 - $gap}] [expr {$y1 - $gap}] [expr {$x2 + $gap}] [expr {$y2 + $gap}]] [list $sx1 $sy1 $sx2 $sy2]]} {
                    set clear 0
                    break
                }
            }
            if {$clear} { set strap $rect; break }
        }
        if {$strap eq ""} {
            set others [lmap shape [dict get $shapes $layer] { expr {[lindex $shape 0] ne $net && [lindex $shape 5] eq "RING" ? $shape : [continue]} }]
            error "supply pads: no clear place for a strap from [$inst getName] over $span, $net line $line, other rings $others"
        }

        # Draw the strap, with vias onto the ring line and onto the pad's TopMetal1 rail where the layers differ
        set swire [odb::dbSWire_create [$block findNet $net] ROUTED]
        odb::dbSBox_create $swire $layer {*}$strap STRIPE
        set vias 0
        if {$layer ne $ring_layer} {
            incr vias [via_array $swire [list [expr {max([lindex $strap 0], $lx1)}] [expr {max([lindex $strap 1], $ly1)}] \
                                             [expr {min([lindex $strap 2], $lx2)}] [expr {min([lindex $strap 3], $ly2)}]]]
        }
        if {$net eq "VSS" && $layer eq $top2} {
            set rail_low [expr {round(160.0 * $dbu)}]
            set rail_high [expr {round(178.0 * $dbu)}]
            switch $side {
                west { set rail [list [expr {$px1 + $rail_low}] [lindex $strap 1] [expr {$px1 + $rail_high}] [lindex $strap 3]] }
                east { set rail [list [expr {$px2 - $rail_high}] [lindex $strap 1] [expr {$px2 - $rail_low}] [lindex $strap 3]] }
            }
            incr vias [via_array $swire $rail]
        }
        puts [format "supply pads: %s (%s) on the %s side, %s strap, %d vias" [$inst getName] $net $side [$layer getName] $vias]
        incr joined
    }
    puts "supply pads: $joined pads joined to the ring"
}
