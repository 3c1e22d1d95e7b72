# Helmsman release 2.0 routing

source flow/r2/setup.tcl
load_stage_r2 hold
set_thread_count $::env(FLOW_THREADS)
set ::clock_tree_built 1
read_mode func
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
proc um {value} { global dbu; expr {$value / double($dbu)} }
proc dbu {value} { global dbu; expr {round($value * $dbu)} }
file mkdir $build/route

# Put the rows beside the keep-out on the core's site grid
# Those rows start at the keep-out's edge, which is off the site grid, so the filler placer refuses them (DPL-0054).
# Their cells already stand on the core's grid, so each such row is made again from the next site to the east.
set site_dbu [expr {round($site_width * $dbu)}]
set snapped 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set offset [expr {([$box xMin] - [$core xMin]) % $site_dbu}]
    if {$offset == 0} continue
    set start [expr {[$box xMin] + $site_dbu - $offset}]
    set sites [expr {([$box xMax] - $start) / $site_dbu}]
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set y [$box yMin]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site $start $y $orient HORIZONTAL $sites $site_dbu
    incr snapped
}
puts "route: $snapped rows beside the keep-out put on the site grid"

# Make an instance at a point, named and not yet legal
proc add_cell {master name x y} {
    global block
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
    return $inst
}

# Spare groups
# One group of gates, flops and a mux stands in every 200 um square of core that is not all macro or keep-out,
# with more groups in the freest squares until the spares reach 1.5% of the instances. The diodes at the macro
# pins (about 3,100), the spares' own tie cells and the repairs on the routed layout come after this point and add
# about 15% to the count, so the groups are sized for 1.8% of the instances here. Every input is tied, low but for
# the flops' resets, so that the group routes and a metal change can take any cell over.
set spare_group {
    sg13g2_nand2_2 sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_nor2_2 sg13g2_inv_4 sg13g2_inv_4 sg13g2_buf_4
    sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_xor2_1 sg13g2_mux2_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_1
}
set instance_count [llength [$block getInsts]]
set group_count [expr {int(ceil(0.018 * $instance_count / [llength $spare_group]))}]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
}
set core_low [um [$core xMin]]
set core_high [um [$core xMax]]
lappend macro_boxes [list $core_low $core_low [expr {$core_low + $keepout_side}] [expr {$core_low + $keepout_side}]]
proc free_point {x y} {
    global macro_boxes
    foreach box $macro_boxes {
        lassign $box x1 y1 x2 y2
        if {$x > $x1 - 15.0 && $x < $x2 + 15.0 && $y > $y1 - 15.0 && $y < $y2 + 15.0} { return 0 }
    }
    return 1
}
set square 200.0
set spots {}
for {set left $core_low} {$left < $core_high} {set left [expr {$left + $square}]} {
    for {set bottom $core_low} {$bottom < $core_high} {set bottom [expr {$bottom + $square}]} {
        set right [expr {min($left + $square, $core_high)}]
        set top [expr {min($bottom + $square, $core_high)}]
        set centre_x [expr {($left + $right) / 2.0}]
        set centre_y [expr {($bottom + $top) / 2.0}]
        set best ""
        for {set i 0} {$i <= 8} {incr i} {
            for {set j 0} {$j <= 8} {incr j} {
                set x [expr {$left + 10.0 + ($right - $left - 20.0) * $i / 8.0}]
                set y [expr {$bottom + 10.0 + ($top - $bottom - 20.0) * $j / 8.0}]
                if {![free_point $x $y]} continue
                set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
                if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $x $y] }
            }
        }
        if {$best ne ""} { lappend spots [lrange $best 1 2] }
    }
}
set spare_cells 0
for {set group 0} {$group < max($group_count, [llength $spots])} {incr group} {
    lassign [lindex $spots [expr {$group % [llength $spots]}]] x y
    set y [expr {$y + 12.0 * ($group / [llength $spots])}]
    set low_pins {}
    set high_pins {}
    set index 0
    foreach master $spare_group {
        set inst [add_cell $master spare_${group}_$index [expr {$x + 2.0 * $index}] $y]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getSigType] in {POWER GROUND}} continue
            if {[[$iterm getMTerm] getName] eq "RESET_B"} { lappend high_pins $iterm } else { lappend low_pins $iterm }
        }
        incr index
        incr spare_cells
    }
    # Tie at most eight pins to each tie cell, the kit's fanout limit
    foreach {kind pins master pin} [list low $low_pins sg13g2_tielo L_LO high $high_pins sg13g2_tiehi L_HI] {
        for {set first 0} {$first < [llength $pins]} {incr first 8} {
            set tie [add_cell $master spare_${group}_tie${kind}_$first $x [expr {$y + 4.0}]]
            set net [odb::dbNet_create $block spare_${group}_tie${kind}_net_$first]
            [$tie findITerm $pin] connect $net
            foreach iterm [lrange $pins $first [expr {$first + 7}]] { $iterm connect $net }
        }
    }
}
set spare_names [lmap inst [$block getInsts] { expr {[string match spare_* [$inst getName]] ? [$inst getName] : [continue]} }]
puts [format "route: %d spare cells in %d groups over %d squares, %.2f%% of %d instances" $spare_cells \
          [expr {max($group_count, [llength $spots])}] [llength $spots] [expr {100.0 * $spare_cells / $instance_count}] $instance_count]

# Protect the macros' pins with diodes
# The macros' abstracts carry no antenna values, so nets across their edges can break the rule in the layout
# while the router sees nothing. A diode stands beside each macro input and beside each gate that a macro drives.
set diodes 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {[$iterm isInputSignal]} {
            set targets [list $iterm]
        } else {
            set targets [lmap load [$net getITerms] { expr {[$load isInputSignal] ? $load : [continue]} }]
        }
        foreach target $targets {
            set box [expr {[[$target getInst] getMaster] eq [$inst getMaster] ? [$target getBBox] : [[$target getInst] getBBox]}]
            set diode [add_cell sg13g2_antennanp macro_diode_$diodes [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
            [$diode findITerm A] connect $net
            incr diodes
        }
    }
}
puts "route: $diodes diodes at macro pins"

# Legalize the new cells and keep the spares as they are
connect_supplies
detailed_placement
set_dont_touch $spare_names
check_placement -verbose

# Give the channels and the crowded lower layers room
# Metal2 carries the cells' pins, and the channels beside the macros leave only Metal3 and Metal5 to the west.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# Route globally and report the crowding
global_route -congestion_report_file $build/route/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Stop here when only the crowding is to be judged
if {[info exists ::env(FLOW_GLOBAL_ONLY)] && $::env(FLOW_GLOBAL_ONLY)} {
    save_stage global_route
    exit
}

# Repair on the global routes, then cure antennas with diodes
# Setup repair keeps every buffer and leaves the hold cells as they are: this session holds the functional
# constraints only, and the hold cells on the scan paths and the crossings answer to the test modes.
set_dont_touch [hold_cells]
repair_timing -setup -setup_margin 0.02 -skip_buffer_removal
unset_dont_touch [hold_cells]
repair_timing -hold -hold_margin 0.0
detailed_placement
global_route -start_incremental
global_route -end_incremental
repair_antennas sg13g2_antennanp -ratio_margin 30
detailed_placement
check_placement -verbose

# Fill the gaps with decap where it fits and plain fill in the rest, ahead of detailed routing
# Decap cells placed before detailed routing keep the kit's Metal1 spacing; the router then sees them. Only
# the two smallest fill cells are offered, so that every gap of four sites or more takes decap.
filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
connect_supplies
set decap_area 0.0
set fill_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[string match sg13g2_decap_* [$master getName]]} { set decap_area [expr {$decap_area + $area}] }
    if {[string match sg13g2_fill_* [$master getName]]} { set fill_area [expr {$fill_area + $area}] }
}
puts [format "route: decap %.0f um2, fill %.0f um2, decap share %.1f%%" $decap_area $fill_area [expr {100.0 * $decap_area / ($decap_area + $fill_area)}]]

# Route in detail
detailed_route -output_drc $build/route/drc.rpt -verbose 1
check_antennas -report_file $build/route/antenna.rpt
check_placement -verbose
connect_supplies
save_stage route
