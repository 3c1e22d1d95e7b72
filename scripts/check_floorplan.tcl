# Helmsman floorplan and scan check

source flow/setup.tcl

# CHECK_DEF names the layout, and CHECK_CELLS=0 leaves out what needs standard cells
set with_cells [expr {![info exists ::env(CHECK_CELLS)] || $::env(CHECK_CELLS)}]
set failed 0
set passed 0

proc verdict {name ok text} {
    global failed passed
    if {$ok} {
        incr passed
        puts "PASS $name: $text"
    } else {
        incr failed
        puts "FAIL $name: $text"
    }
}

# Read the views and the layout
puts "check_floorplan: reading $::env(CHECK_DEF)"
read_views
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc um {value} { global dbu; expr {$value / double($dbu)} }
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]

# Outline and settings
puts "check_floorplan: outline"
verdict outline [expr {abs($core_width - $core_height) < 1.0}] [format "core %.2f x %.2f um" $core_width $core_height]
verdict channel_setting [expr {$channel_width >= 120.0}] [format "channels of %.1f um" $channel_width]

# Utilization: standard cells and macros over the whole core, keep-out included
if {$with_cells} {
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {[$master isCore] && ![string match sg13g2_fill* [$master getName]] && ![string match sg13g2_decap* [$master getName]]} {
            set cell_area [expr {$cell_area + $area}]
        }
    }
    set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
    puts [format "check_floorplan: cells %.0f um2, macros %.0f um2, core %.0f um2" $cell_area $macro_area [expr {$core_width * $core_height}]]
    # The 52% target holds for the placed design at the outline's freeze; a routed layout adds the tree, the
    # repairs, the spares and the diodes, so its utilization is reported only
    set routed 0
    foreach net [$block getNets] {
        if {[$net getWire] ne "NULL"} { set routed 1; break }
    }
    if {$routed} {
        puts [format "check_floorplan: routed layout, utilization %.1f%% (the target of 52%% holds for the placed design)" $utilization]
    } else {
        verdict utilization [expr {abs($utilization - 52.0) <= 1.5}] [format "%.1f%% (target 52%%, within 1.5 points: the outline moves in 30.24 um steps)" $utilization]
    }
}

# Keep-out: a square of one fifth of the measured core width at the southwest corner
# Each side is measured on the layout itself: how far the placement blockage and the routing blockage of every
# layer below TopMetal1 reach from the core's corner, and the largest square there that no row, cell, fill, pin,
# supply shape, wire or via below TopMetal1 enters. Each must reach a fifth of the core.
puts "check_floorplan: keep-out"
set fifth [expr {[$core dx] / 5.0}]
set corner_x [$core xMin]
set corner_y [$core yMin]
set top_level [[[ord::get_db_tech] findLayer TopMetal1] getRoutingLevel]
set low_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] < $top_level} { lappend low_layers $layer }
}
set low_names [lmap layer $low_layers { $layer getName }]
proc rows_of {side} { global row_height; format "%.2f um (%.2f rows)" [um $side] [expr {[um $side] / $row_height}] }

# Measure how far a blockage reaches from the core's corner
proc corner_reach {box} {
    global corner_x corner_y
    if {[$box xMin] > $corner_x || [$box yMin] > $corner_y} { return 0 }
    expr {max(0, min([$box xMax] - $corner_x, [$box yMax] - $corner_y))}
}
set placement_reach 0
foreach blockage [$block getBlockages] {
    set placement_reach [expr {max($placement_reach, [corner_reach [$blockage getBBox]])}]
}
verdict keepout_placement_blockage [expr {$placement_reach >= $fifth}] \
    "placement blockage reaches [rows_of $placement_reach] from the core corner, a fifth of the core is [rows_of $fifth]"
set layer_reach [dict create {*}[concat {*}[lmap name $low_names { list $name 0 }]]]
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set name [[$box getTechLayer] getName]
    if {[dict exists $layer_reach $name]} { dict set layer_reach $name [expr {max([dict get $layer_reach $name], [corner_reach $box])}] }
}
set short {}
dict for {name reach} $layer_reach {
    if {$reach < $fifth} { lappend short [format "%s %.2f" $name [um $reach]] }
}
set least [tcl::mathfunc::min {*}[dict values $layer_reach]]
verdict keepout_routing_blockage [expr {![llength $short]}] [expr {[llength $short] ? "short of a fifth on [join $short {, }] um" : \
    "[join $low_names {, }] blocked over [rows_of $least] from the core corner, a fifth is [rows_of $fifth]"}]

# Find the free square: each shape above and east of the corner bounds it by the farther of its west and south edges
set free_side 1e30
set nearest "nothing"
array set inside {rows 0 cells 0 fill 0 pins 0 supply 0 wires 0}
proc take_shape {kind name x1 y1 x2 y2} {
    global corner_x corner_y fifth free_side nearest inside
    if {$x2 <= $corner_x || $y2 <= $corner_y} return
    set reach [expr {max(0, $x1 - $corner_x, $y1 - $corner_y)}]
    if {$reach < $fifth} { incr inside($kind) }
    if {$reach < $free_side} {
        set free_side $reach
        set nearest [format "%s %s at (%.2f, %.2f)" $kind $name [um $x1] [um $y1]]
    }
}
proc take_box {kind name box} { take_shape $kind $name [$box xMin] [$box yMin] [$box xMax] [$box yMax] }
foreach row [$block getRows] { take_box rows [$row getName] [$row getBBox] }
foreach inst [$block getInsts] { take_box cells [$inst getName] [$inst getBBox] }
foreach fill [$block getFills] {
    if {[$fill getTechLayer] in $low_layers} { take_box fill [[$fill getTechLayer] getName] [$fill getRect] }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box getTechLayer] in $low_layers} { take_box pins [$bterm getName] $box }
        }
    }
}

# Take a via's shapes at a point when either of its metals lies below TopMetal1
proc take_via {kind name via x y} {
    global low_layers
    if {[$via getBottomLayer] ni $low_layers && [$via getTopLayer] ni $low_layers} return
    foreach box [$via getBoxes] {
        take_shape $kind $name [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
    }
}

# Walk a signal wire's segments, vias and patches; a segment spans its points widened by half its width
set decoder [odb::dbWireDecoder]
proc take_wire {net wire} {
    global low_layers decoder
    set name [$net getName]
    $decoder begin $wire
    set previous ""
    set width 0
    while {[set opcode [$decoder next]] != 12} {
        switch -- $opcode {
            0 - 1 - 2 - 3 {
                set previous ""
                set width [[$decoder getLayer] getWidth]
            }
            11 { set width [[$decoder getRule] getWidth] }
            4 - 5 {
                set point [lrange [if {$opcode == 5} { $decoder getPoint_ext } else { $decoder getPoint }] 0 1]
                if {$previous eq ""} { set previous $point }
                lassign $previous x1 y1
                lassign $point x2 y2
                set half [expr {$width / 2}]
                if {[$decoder getLayer] in $low_layers} {
                    take_shape wires $name [expr {min($x1, $x2) - $half}] [expr {min($y1, $y2) - $half}] \
                        [expr {max($x1, $x2) + $half}] [expr {max($y1, $y2) + $half}]
                }
                set previous $point
            }
            6 - 7 {
                if {$previous ne ""} {
                    set via [if {$opcode == 6} { $decoder getVia } else { $decoder getTechVia }]
                    if {$via ne "NULL"} { take_via wires $name $via {*}$previous }
                }
            }
            8 {
                # Take a patch as the wire's width around its point, since OpenROAD's Tcl cannot read its offsets
                if {$previous ne "" && [$decoder getLayer] in $low_layers} {
                    lassign $previous x y
                    set half [expr {$width / 2}]
                    take_shape wires $name [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
                }
            }
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getBlockVia] }
                if {[$via getBottomLayer] ni $low_layers && [$via getTopLayer] ni $low_layers} continue
            } elseif {[$box getTechLayer] ni $low_layers} {
                continue
            }
            take_box supply [$net getName] $box
        }
    }
    # Decode every wire, since OpenROAD's Tcl cannot read a wire's bounding box
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    take_wire $net $wire
}
if {$free_side > [$core dx]} { set free_side [$core dx] }
verdict keepout_free [expr {$free_side >= $fifth}] \
    "[rows_of $free_side] square free below TopMetal1 at the core corner, a fifth is [rows_of $fifth]; nearest $nearest"
verdict keepout_rows [expr {$inside(rows) == 0}] "$inside(rows) rows inside the fifth"
verdict keepout_cells [expr {$inside(cells) == 0}] "$inside(cells) instances inside the fifth"
verdict keepout_supply [expr {$inside(supply) + $inside(fill) + $inside(pins) == 0}] \
    "$inside(supply) supply shapes, $inside(fill) fill shapes and $inside(pins) pin shapes below TopMetal1 inside the fifth"
verdict keepout_wires [expr {$inside(wires) == 0}] "$inside(wires) signal wire shapes below TopMetal1 inside the fifth"

# Pad sides as planned, clk_core westmost on the south side
puts "check_floorplan: pads"
set die [$block getDieArea]
proc pad_side {inst} {
    global core
    set box [$inst getBBox]
    if {[$box yMax] <= [$core yMin]} { return south }
    if {[$box yMin] >= [$core yMax]} { return north }
    if {[$box xMax] <= [$core xMin]} { return west }
    if {[$box xMin] >= [$core xMax]} { return east }
    return core
}
set supply_masters {sg13g2_IOPadVdd VDD sg13g2_IOPadVss VSS sg13g2_IOPadIOVdd IOVDD sg13g2_IOPadIOVss IOVSS}
set found_supplies {}
set pad_of {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_IOPad* $master]} continue
    if {[dict exists $supply_masters $master]} {
        dict lappend found_supplies [pad_side $inst] [dict get $supply_masters $master]
        continue
    }
    set pin [$inst findITerm pad]
    set net [$pin getNet]
    if {$net eq "NULL"} continue
    foreach bterm [$net getBTerms] { dict set pad_of [$bterm getName] $inst }
}
foreach side {south west north east} {
    set planned [set pads_$side]
    set wrong {}
    set supplies {}
    foreach name $planned {
        if {[regexp {^(IO)?V(DD|SS)$} $name]} { lappend supplies $name; continue }
        if {![dict exists $pad_of $name]} { lappend wrong "$name (no pad)"; continue }
        set at [pad_side [dict get $pad_of $name]]
        if {$at ne $side} { lappend wrong "$name ($at)" }
    }
    set have [lsort [expr {[dict exists $found_supplies $side] ? [dict get $found_supplies $side] : {}}]]
    if {$have ne [lsort $supplies]} { lappend wrong "supplies [join $have ,] for [join [lsort $supplies] ,]" }
    verdict pads_$side [expr {![llength $wrong]}] [expr {[llength $wrong] ? "misplaced: $wrong" : "[llength $planned] pads as planned"}]
}
set westmost ""
set least 1e30
foreach inst [$block getInsts] {
    if {![string match sg13g2_IOPad* [[$inst getMaster] getName]] || [pad_side $inst] ne "south"} continue
    if {[[$inst getBBox] xMin] < $least} { set least [[$inst getBBox] xMin]; set westmost $inst }
}
verdict clock_pad [expr {[dict exists $pad_of clk_core] && $westmost eq [dict get $pad_of clk_core]}] "westmost south pad is [expr {$westmost eq "" ? "none" : [$westmost getName]}]"

# Macros: one column on the east edge from the north edge down, orientations as planned, channels between pairs
puts "check_floorplan: macros"
set previous_bottom [$core yMax]
set problems {}
set index 0
foreach {wrapper orient} $macro_column {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match "*${wrapper}.*" [$inst getName]]} { lappend found $inst }
    }
    if {[llength $found] != 1} { lappend problems "$wrapper: [llength $found] macros"; continue }
    set inst [lindex $found 0]
    set box [$inst getBBox]
    if {[$inst getOrient] ne $orient} { lappend problems "$wrapper is [$inst getOrient], planned $orient" }
    if {abs([$box xMax] - [$core xMax]) > round($site_width * $dbu) || [$box xMax] > [$core xMax]} {
        lappend problems [format "%s ends %.2f um from the east edge" $wrapper [um [expr {[$core xMax] - [$box xMax]}]]]
    }
    set space [um [expr {$previous_bottom - [$box yMax]}]]
    set wanted [expr {$index % 2 ? $channel_width : 0.0}]
    if {$index % 2 && $space < $channel_width - 0.01} { lappend problems [format "channel above %s is %.2f um" $wrapper $space] }
    if {!($index % 2) && $space > 2 * $row_height} { lappend problems [format "%.2f um of gap above %s, where pairs sit back to back" $space $wrapper] }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend problems "$wrapper is not fixed" }
    set previous_bottom [$box yMin]
    incr index
}
verdict macros [expr {![llength $problems]}] [expr {[llength $problems] ? [join $problems "; "] : "8 macros in the east column, pins facing their channels"}]

# Scan chains: four, from scan_in to scan_out, balanced within one flop
if {$with_cells} {
    puts "check_floorplan: scan chains"
    proc driven_pin {net} {
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
        return ""
    }
    set lengths {}
    set broken {}
    for {set chain 0} {$chain < 4} {incr chain} {
        if {![dict exists $pad_of "scan_out\[$chain\]"]} { lappend broken "scan_out\[$chain\] has no pad"; continue }
        set pin [[dict get $pad_of "scan_out\[$chain\]"] findITerm c2p]
        set count 0
        set net [$pin getNet]
        while {$net ne "NULL" && $count < 100000} {
            set driver [driven_pin $net]
            if {$driver eq ""} { set net NULL; break }
            set inst [$driver getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_IOPadIn $master]} { break }
            if {[string match sg13g2_sdf* $master]} {
                incr count
                set net [[$inst findITerm SCD] getNet]
            } elseif {$master eq "sg13g2_dllrq_1"} {
                set net [[$inst findITerm D] getNet]
            } elseif {[string match sg13g2_buf* $master] || [string match sg13g2_dlygate* $master] || [string match sg13g2_inv* $master]} {
                set net [[$inst findITerm A] getNet]
            } else {
                lappend broken "chain $chain meets $master [$inst getName]"
                set net NULL
            }
        }
        if {$net eq "NULL"} { lappend broken "chain $chain does not reach a scan input" }
        lappend lengths $count
    }
    set spread [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] : 0}]
    verdict scan_chains [expr {![llength $broken] && [llength $lengths] == 4 && $spread <= 1}] "lengths $lengths[expr {[llength $broken] ? "; [join $broken {; }]" : ""}]"
}

# Routing layers: signals on Metal1 to Metal5
puts "check_floorplan: routing layers"
set high_signal 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $decoder begin $wire
    while {[set opcode [$decoder next]] != 12} {
        if {$opcode in {4 5 6 7} && [[$decoder getLayer] getName] in {TopMetal1 TopMetal2}} { incr high_signal }
    }
}
verdict routing_layers [expr {$high_signal == 0 && $signal_layers eq "Metal2-Metal5"}] "$high_signal signal shapes above Metal5, flow routes on $signal_layers"

puts "check_floorplan: $passed passed, $failed failed"
if {$failed} { exit 1 }
