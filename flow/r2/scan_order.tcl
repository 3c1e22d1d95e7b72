# Helmsman release 2.0 scan order after the clock tree

# Take the chains apart: scan inputs, lockup latches and scan outputs
proc unstitch_scan_chains {} {
    set block [ord::get_db_block]
    set outputs {}
    foreach inst [$block getInsts] {
        if {![string match scan_lockup_* [$inst getName]]} continue
        lappend outputs [[$inst findITerm Q] getNet]
        odb::dbInst_destroy $inst
    }
    foreach inst [$block getInsts] {
        if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
        set pin [$inst findITerm SCD]
        if {[$pin getNet] ne "NULL"} { $pin disconnect }
    }
    for {set chain 0} {$chain < $::scan_chain_count} {incr chain} {
        lassign [pad_net "scan_out\[$chain\]" c2p] pad_pin unused
        if {[$pad_pin getNet] ne "NULL"} { $pad_pin disconnect }
    }

    # Take out the buffers that placement's repair put on the old chains, now driving nothing
    set removed 0
    set found 1
    while {$found} {
        set found 0
        foreach inst [$block getInsts] {
            set master [[$inst getMaster] getName]
            if {![regexp {^sg13g2_(buf|dlygate\w+|inv)_} $master]} continue
            set output [[$inst findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]] getNet]
            if {$output eq "NULL" || [llength [$output getBTerms]]} continue
            if {[llength [lmap iterm [$output getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]]} continue
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
            incr removed
            set found 1
        }
    }
    foreach net $outputs {
        if {$net eq "NULL"} continue
        if {[llength [$net getITerms]]} { error "scan: [$net getName] still has loads" }
        odb::dbNet_destroy $net
    }
    puts "scan: chains taken apart, [llength $outputs] lockup latches and $removed idle buffers removed"
}

# Order the flops below a clock net as the tree reaches them
# Each net gives its own flops first, along a serpentine, then its branches one after another, so that flops
# on one leaf buffer are neighbours and a chain passes to the next leaf of the same parent before it moves on.
proc tree_order {net skip} {
    set order {}
    set flops {}
    set branches {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_sdf* $master]} {
            if {[[$iterm getMTerm] getName] eq "CLK" && ![dict exists $skip [$inst getName]]} { lappend flops $inst }
        } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
            lappend branches $inst [[$inst findITerm X] getNet]
        } elseif {[string match sg13g2_inv_* $master]} {
            lappend branches $inst [[$inst findITerm Y] getNet]
        } elseif {$master eq "sg13g2_slgcp_1" && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend branches $inst [[$inst findITerm GCLK] getNet]
        }
    }
    set order [serpentine $flops [expr {30 * [[ord::get_db_block] getDefUnits]}]]
    set keyed {}
    foreach {inst output} $branches {
        lassign [$inst getLocation] x y
        lappend keyed [list $y $x $output]
    }
    foreach item [lsort -integer -index 1 [lsort -integer -index 0 $keyed]] {
        lappend order {*}[tree_order [lindex $item 2] $skip]
    }
    return $order
}

# Find the net at which a clock tree starts, from the root that clock_root names
proc root_net {root} {
    set block [ord::get_db_block]
    set inst [$block findInst $root]
    if {$inst eq "NULL"} { error "scan: no clock root $root" }
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_IOPad* $master]} { return [[$inst findITerm p2c] getNet] }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    error "scan: clock root $root drives no net"
}

# Stitch balanced chains in tree order: falling-edge flops head chain 0, then each clock tree in turn
proc stitch_in_tree_order {} {
    global scan_chain_count lockup_master
    set db [ord::get_db]
    set block [ord::get_db_block]

    # Group the scan flops by clock tree and edge
    set trees {}
    set falling {}
    foreach inst [$block getInsts] {
        if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
        lassign [clock_root [$inst findITerm CLK]] root inverted
        if {$inverted} {
            lappend falling $inst
        } else {
            dict lappend trees $root $inst
        }
    }
    set total [expr {[llength $falling] + [tcl::mathop::+ 0 {*}[lmap {root insts} $trees { llength $insts }]]}]
    puts "scan: $total flops, [llength $falling] on inverted clocks, trees: [dict map {root insts} $trees { llength $insts }]"

    # Order: inverted-clock flops, then the smaller trees, then the largest, each in tree order
    set skip {}
    foreach inst $falling { dict set skip [$inst getName] 1 }
    set order [serpentine $falling [expr {60 * [$block getDefUnits]}]]
    set roots [lsort -command {apply {{a b} {
        upvar trees trees
        expr {[llength [dict get $trees $a]] - [llength [dict get $trees $b]]}
    }}} [dict keys $trees]]
    foreach root $roots {
        set members [tree_order [root_net $root] $skip]
        if {[llength $members] != [llength [dict get $trees $root]]} {
            error "scan: tree of $root reaches [llength $members] flops, [llength [dict get $trees $root]] hang from it"
        }
        lappend order {*}$members
    }

    # Cut into balanced chains, each ending on a flop that is no synchronizer's first stage
    set length [expr {$total / $scan_chain_count}]
    set extra [expr {$total % $scan_chain_count}]
    set start 0
    set chains {}
    for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
        set size [expr {$length + ($chain < $extra ? 1 : 0)}]
        set members [lrange $order $start [expr {$start + $size - 1}]]
        set last [expr {[llength $members] - 1}]
        for {set pick $last} {$pick > 0 && [synchronizer_first [lindex $members $pick]]} {incr pick -1} {}
        if {$pick != $last} {
            set moved [lindex $members $pick]
            set members [linsert [lreplace $members $pick $pick] end $moved]
        }
        lappend chains $members
        incr start $size
    }

    # Wire each chain, with a lockup latch where the clock tree changes
# A latch stands beside the flop before it, whose clock leaf it shares, so that its clock pin sees that leaf's
# edge and not a long wire across to the next tree.
    set lockups 0
    set hops 0
    set leaf_hops 0
    for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
        lassign [pad_net "scan_in\[$chain\]" p2c] unused previous
        set previous_root ""
        set previous_clock ""
        foreach inst [lindex $chains $chain] {
            set clock_pin [$inst findITerm CLK]
            set root [lindex [clock_root $clock_pin] 0]
            if {$previous_root ne "" && $root ne $previous_root} {
                set latch [odb::dbInst_create $block [$db findMaster $lockup_master] "scan_lockup_${chain}_$lockups"]
                [$latch findITerm D] connect $previous
                [$latch findITerm GATE_N] connect $previous_clock
                [$latch findITerm RESET_B] connect [tie_high]
                set previous [odb::dbNet_create $block "scan_lockup_${chain}_${lockups}_q"]
                [$latch findITerm Q] connect $previous
                lassign [$previous_inst getLocation] x y
                $latch setLocation $x $y
                $latch setPlacementStatus PLACED
                incr lockups
            } elseif {$previous_clock ne ""} {
                incr hops
                if {$previous_clock eq [$clock_pin getNet]} { incr leaf_hops }
            }
            set scan_in [$inst findITerm SCD]
            $scan_in connect $previous
            set output [$inst findITerm Q]
            set previous [$output getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
                $output connect $previous
            }
            set previous_root $root
            set previous_clock [$clock_pin getNet]
            set previous_inst $inst
        }
        lassign [pad_net "scan_out\[$chain\]" c2p] pad_pin unused
        $pad_pin connect $previous
        puts "scan: chain $chain has [llength [lindex $chains $chain]] flops"
    }
    set tie [$block findNet scan_tie_high]
    if {$lockups == 0 && $tie ne "NULL"} {
        odb::dbInst_destroy [$block findInst scan_tie_high_cell]
        odb::dbNet_destroy $tie
    }
    puts "scan: $lockups lockup latches, $hops hops, $leaf_hops within a leaf, [expr {$hops - $leaf_hops}] between leaves"
    return $chains
}
