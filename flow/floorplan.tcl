# Helmsman floorplan

source flow/setup.tcl
source flow/scan.tcl

# Read the netlist
read_views
read_timing_views
set_layout_dont_use
read_verilog $build/synth/helmsman_chip.v
link_design helmsman_chip
set_wire_values
puts "flow: [llength [[ord::get_db_block] getInsts]] instances"

# Outline
set core_low $core_margin
set core_high [expr {$core_margin + $core_side}]
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_side $die_side] -core_area [list $core_low $core_low $core_high $core_high]

# Routing tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# Pad rows
connect_supplies
make_fake_io_site -name IOLibSite -width 1 -height $pad_height
make_fake_io_site -name IOLibCSite -width $pad_height -height $pad_height
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $pad_ring_offset

# Find the pad of each signal port, and the supply pads by kind
set block [ord::get_db_block]
set supply_pads {VDD {} VSS {} IOVDD {} IOVSS {}}
set supply_masters {sg13g2_IOPadVdd VDD sg13g2_IOPadVss VSS sg13g2_IOPadIOVdd IOVDD sg13g2_IOPadIOVss IOVSS}
foreach inst [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} [$block getInsts]] {
    set master [[$inst getMaster] getName]
    if {[dict exists $supply_masters $master]} {
        dict lappend supply_pads [dict get $supply_masters $master] $inst
    }
}
proc signal_pad {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL"} { error "floorplan: no port $port" }
    foreach iterm [[$bterm getNet] getITerms] {
        if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} { return [$iterm getInst] }
    }
    error "floorplan: port $port reaches no pad"
}
proc take_supply_pad {kind side} {
    upvar supply_pads supply_pads
    set pads [dict get $supply_pads $kind]
    if {![llength $pads]} { error "floorplan: too few $kind pads for the $side side" }
    set pick 0
    for {set index 0} {$index < [llength $pads]} {incr index} {
        if {[string match -nocase "*$side*" [[lindex $pads $index] getName]]} { set pick $index; break }
    }
    dict set supply_pads $kind [lreplace $pads $pick $pick]
    return [lindex $pads $pick]
}

# Place each side's pads in order, spread evenly along the row unless a pitch is given
set row_start [expr {$pad_ring_offset + $pad_height}]
set row_length [expr {$die_side - 2 * $row_start}]
proc place_side {side row names {pitch 0} {count 0}} {
    global row_start row_length pad_width
    set pads [lmap name $names {
        expr {[regexp {^(IO)?V(DD|SS)$} $name] ? [uplevel take_supply_pad $name $side] : [signal_pad $name]}
    }]
    set total [llength $pads]
    set even [expr {$row_length / $total}]
    set next $row_start
    foreach pad $pads {
        set step [expr {$count > 0 ? $pitch : $even}]
        if {$count == 0 && $pitch > 0} {
            set step [expr {($row_start + $row_length - $next) / ($total - [lsearch $pads $pad])}]
        }
        place_pad -row $row -location [expr {$next + ($step - $pad_width) / 2.0}] [$pad getName]
        set next [expr {$next + $step}]
        if {$count > 0} { incr count -1; if {$count == 0} { set pitch 1 } }
    }
    puts "floorplan: [llength $pads] pads on the $side side"
}
place_side south IO_SOUTH $pads_south
place_side west IO_WEST $pads_west
place_side north IO_NORTH $pads_north
# DAC pads sit together at the south end of the east side, next to the DAC launch registers
place_side east IO_EAST $pads_east 90.0 11
foreach kind {VDD VSS IOVDD IOVSS} {
    if {[llength [dict get $supply_pads $kind]]} { error "floorplan: [llength [dict get $supply_pads $kind]] $kind pads left over" }
}

# Corners, fillers between every pair of pads, bond pads
place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
    place_io_fill -row $row sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}
connect_by_abutment
# Bond pads on every pad
set all_pads [lmap inst [$block getInsts] {
    expr {[string match sg13g2_IOPad* [[$inst getMaster] getName]] ? [$inst getName] : [continue]}
}]
place_bondpad -bond bondpad_70x70 -offset {5.0 -70.0} $all_pads
remove_io_rows

# Move each signal port from its bond pad's TopMetal2 to the pad cell's own Metal5 pin at the bond pad edge
# Signals stay on Metal1 to Metal5, so the port sits where the pad cell meets its bond pad.
set metal5 [[ord::get_db_tech] findLayer Metal5]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    set pad_pin {}
    foreach iterm [[$bterm getNet] getITerms] {
        if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "pad"} {
            set pad_pin $iterm
        }
    }
    if {$pad_pin eq ""} { error "floorplan: port [$bterm getName] reaches no pad" }
    set box {}
    foreach shape [$pad_pin getGeometries] {
        lassign $shape layer rect
        if {[$layer getName] eq "Metal5"} { set box $rect }
    }
    if {$box eq ""} { error "floorplan: pad pin of [$bterm getName] has no Metal5 shape" }
    foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $metal5 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    $bpin setPlacementStatus FIRM
}

# Macro column against the east edge, from the north edge down, in back-to-back pairs
set dbu [$block getDefUnits]
proc snap {value step} { expr {floor($value / $step + 1e-6) * $step} }
set top $core_high
set pair_open 0
foreach {wrapper orient} $macro_column {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match "*${wrapper}.*" [$inst getName]]} { lappend found $inst }
    }
    if {[llength $found] != 1} { error "floorplan: [llength $found] macros match $wrapper" }
    set inst [lindex $found 0]
    set master [$inst getMaster]
    set width [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    set x [expr {$core_low + [snap [expr {$core_high - $width - $core_low}] $site_width]}]
    if {$orient eq "MX"} { set top [expr {$top - $channel_width}] }
    set y [expr {$core_low + [snap [expr {$top - $height - $core_low}] $row_height]}]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    puts [format "floorplan: %-14s %s at (%.2f, %.2f), %.2f x %.2f" $wrapper $orient $x $y $width $height]
    set top $y
    set halo [expr {round($macro_halo * $dbu)}]
    set box [$inst getBBox]
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Keep-out at the southwest corner: no cells, no Metal1 to Metal5
set keepout [lmap value [list $core_low $core_low [expr {$core_low + $keepout_side}] [expr {$core_low + $keepout_side}]] { expr {round($value * $dbu)} }]
odb::dbBlockage_create $block {*}$keepout
foreach name $blocked_layers {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $name] {*}$keepout
}
# Cut the rows beside the keep-out, and the row above it too, whose lower rail would run along the keep-out's edge
# half inside its Metal1 blockage and be cut off from the grid
lassign $keepout keep_x1 keep_y1 keep_x2 keep_y2
set row_top [expr {$keep_y2 + round($row_height * $dbu)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $row_top || [$box xMin] >= $keep_x2} continue
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set y [$box yMin]
    set end [$box xMax]
    odb::dbRow_destroy $row
    set sites [expr {($end - $keep_x2) / [$site getWidth]}]
    if {$sites > 0} {
        odb::dbRow_create $block $name $site $keep_x2 $y $orient HORIZONTAL $sites [$site getWidth]
    }
}
puts [format "floorplan: keep-out %.2f um square" $keepout_side]

# Swap in scan flops before the grid
swap_scan_flops

save_stage floorplan
