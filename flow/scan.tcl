# Helmsman scan insertion

set scan_twins {
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_chain_count 4
set lockup_master sg13g2_dllrq_1

# Find the core-side net of a pad by the port it serves
proc pad_net {port pin} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} { error "scan: no port $port" }
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
            set core_pin [$inst findITerm $pin]
            set net [$core_pin getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "${port}_core"]
                $core_pin connect $net
            }
            return [list $core_pin $net]
        }
    }
    error "scan: no pad on port $port"
}

# Replace an instance by another master, keeping its name, place and connections
proc swap_master {inst master} {
    set block [ord::get_db_block]
    set name [$inst getName]
    set location [$inst getLocation]
    set status [$inst getPlacementStatus]
    set orient [$inst getOrient]
    set links {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$iterm isSpecial]} {
            lappend links [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set new [odb::dbInst_create $block $master $name]
    foreach {pin net} $links {
        [$new findITerm $pin] connect $net
    }
    if {$status ne "NONE" && $status ne "UNPLACED"} {
        $new setOrient $orient
        $new setLocation {*}$location
        $new setPlacementStatus $status
    }
    return $new
}

# Swap every flop for its scan twin, with scan enable on SCE and SCD open until the stitch
proc swap_scan_flops {} {
    global scan_twins
    set db [ord::get_db]
    set block [ord::get_db_block]
    lassign [pad_net scan_en p2c] unused scan_enable
    set swapped 0
    set flops {}
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {[dict exists $scan_twins $name]} {
            lappend flops $inst [dict get $scan_twins $name]
        }
    }
    foreach {inst twin} $flops {
        set new [swap_master $inst [$db findMaster $twin]]
        [$new findITerm SCE] connect $scan_enable
        incr swapped
    }

    # Hand scan enable to scan flops and clock gates that synthesis tied off
    set tied 0
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {[string match sg13g2_sdf* $name] || $name eq "sg13g2_slgcp_1"} {
            set pin [$inst findITerm SCE]
            set net [$pin getNet]
            if {$net eq "NULL" || [constant_net $net]} {
                if {$net ne "NULL"} { $pin disconnect }
                $pin connect $scan_enable
                incr tied
            }
        }
    }
    puts "scan: swapped $swapped flops, gave scan enable to $tied more scan pins"
}

# Tell whether a net is driven by a tie cell or nothing
proc constant_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]
        }
    }
    return [expr {[llength [$net getBTerms]] == 0}]
}

# Trace a clock pin back to its tree's root: a pad, a clock mux or a register, with the inversions on the way
proc clock_root {iterm} {
    set inverted 0
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return [list none $inverted] }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other; break }
        }
        if {$driver eq ""} { return [list port $inverted] }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        switch -glob $master {
            sg13g2_inv_*  { set inverted [expr {!$inverted}]; set iterm [$inst findITerm A] }
            sg13g2_buf_*  { set iterm [$inst findITerm A] }
            sg13g2_slgcp_1 { set iterm [$inst findITerm CLK] }
            default { return [list [$inst getName] $inverted] }
        }
    }
    error "scan: clock trace too deep at [$iterm getName]"
}

# Order cells along a serpentine of horizontal strips
proc serpentine {insts strip} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {int($y / $strip)}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
}

# Stitch balanced chains by location: falling-edge flops head chain 0, then each clock tree in turn
proc stitch_scan_chains {} {
    global scan_chain_count lockup_master
    set db [ord::get_db]
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]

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

    # Order: inverted-clock flops, then the smaller trees, then the largest, each along a serpentine
    set strip [expr {60 * $dbu}]
    set order [serpentine $falling $strip]
    set roots [lsort -command {apply {{a b} {
        upvar trees trees
        expr {[llength [dict get $trees $a]] - [llength [dict get $trees $b]]}
    }}} [dict keys $trees]]
    foreach root $roots {
        lappend order {*}[serpentine [dict get $trees $root] $strip]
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

    # Wire each chain from its scan input to its scan output, with a lockup latch where the clock tree changes
    set lockups 0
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
                lassign [$inst getLocation] x y
                $latch setLocation $x $y
                $latch setPlacementStatus PLACED
                incr lockups
            }
            set scan_in [$inst findITerm SCD]
            if {[$scan_in getNet] ne "NULL"} { $scan_in disconnect }
            $scan_in connect $previous
            set output [$inst findITerm Q]
            set previous [$output getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
                $output connect $previous
            }
            set previous_root $root
            set previous_clock [$clock_pin getNet]
        }
        lassign [pad_net "scan_out\[$chain\]" c2p] pad_pin unused
        $pad_pin disconnect
        $pad_pin connect $previous
        puts "scan: chain $chain has [llength [lindex $chains $chain]] flops"
    }
    puts "scan: $lockups lockup latches"
    return $chains
}

# Tell a synchronizer's first stage: its data comes straight from a pad or from a register of another clock tree
proc synchronizer_first {inst} {
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} { return 0 }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_IOPad* $master]} { return 1 }
        if {[string match sg13g2_sdf* $master] || [string match sg13g2_df* $master]} {
            set own [lindex [clock_root [$inst findITerm CLK]] 0]
            return [expr {[lindex [clock_root [$driver findITerm CLK]] 0] ne $own}]
        }
    }
    return 0
}

# Make a tie-high net for latch resets
proc tie_high {} {
    set block [ord::get_db_block]
    set net [$block findNet scan_tie_high]
    if {$net ne "NULL"} { return $net }
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] scan_tie_high_cell]
    set net [odb::dbNet_create $block scan_tie_high]
    [$tie findITerm L_HI] connect $net
    return $net
}
