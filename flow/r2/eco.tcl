# Helmsman release 2.0 repairs on the routed layout

source flow/r2/setup.tcl
source flow/clock_balance.tcl
source flow/r2/clock.tcl
load_stage_r2 route
set_thread_count $::env(FLOW_THREADS)
set ::clock_tree_built 1
read_mode func
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc um {value} { global dbu; expr {$value / double($dbu)} }

# Clear the supply cuts that crowd the ring's corners
# Where a supply pad's strap meets the core ring at a ring corner, the strap's own TopVia2 array runs into the
# array that the grid builder put there, and the router reports cut spacing between the two. The strap's cuts
# within 1.1 um of the grid builder's array are taken out; the rest of each strap array still joins the ring.
set spacing [expr {round(1.1 * $dbu)}]
set removed 0
foreach name {VDD VSS} {
    set arrays {}
    set cuts {}
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} continue
            if {[$box getBlockVia] ne "NULL"} { lappend arrays [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[[$box getBlockVia] getTopLayer] getName]] }
            if {[$box getTechVia] ne "NULL" && [[$box getTechVia] getName] eq "TopVia2EWNS"} { lappend cuts $box }
        }
    }
    foreach box $cuts {
        foreach array $arrays {
            lassign $array x1 y1 x2 y2 top
            if {$top ne "TopMetal2"} continue
            if {[$box xMax] + $spacing > $x1 && [$box xMin] - $spacing < $x2 && [$box yMax] + $spacing > $y1 && [$box yMin] - $spacing < $y2} {
                odb::dbSBox_destroy $box
                incr removed
                break
            }
        }
    }
}
puts "eco: $removed strap cuts taken out beside the ring's via arrays"

# Extract the routed wires, read at each corner as sign-off reads them
extract_corners_r2 $build/eco

# Ask more hold margin at the macros, as before routing
set_macro_hold_margin_r2

# Find what is left: setup, hold away from the DAC pads, and router violations
# Hold at the DAC pads is balanced by hand and judged with one corner loaded, since a session with both corners
# mixes them in the forwarded clock's latency.
proc router_violations {} {
    global build
    drt::check_drc -output_file $build/route/drc_check.rpt
    set count 0
    set report [open $build/route/drc_check.rpt]
    foreach line [split [read $report] "\n"] { if {[string match "violation type*" $line]} { incr count } }
    close $report
    return $count
}
proc worst_hold {} {
    set worst 1.0
    foreach path [find_timing_paths -path_delay min -group_path_count 200 -sort_by_slack] {
        set endpoint [get_full_name [get_property $path endpoint]]
        if {[string match dac_data* $endpoint]} continue
        set worst [expr {min($worst, [get_property $path slack])}]
        break
    }
    return $worst
}
set setup [sta::worst_slack -max]
set hold [worst_hold]
set violations [router_violations]
puts [format "eco: routed layout, setup %.3f ns, hold %.3f ns, %s router violations" $setup $hold $violations]

# Repair limits and timing on the extracted wires, with the new cells placed in place of fill, then route the
# touched nets again. The wires are read as sign-off reads them, so setup is repaired to a margin of 0.05 ns, which
# covers what the router changes on the touched nets, and hold to 0.02 ns.
proc cell_area {} {
    global block
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isCore] || [string match sg13g2_fill_* [$master getName]] || [string match sg13g2_decap_* [$master getName]]} continue
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    return $area
}
remove_fillers
set area_before [cell_area]
global_route -start_incremental

# Move far registers onto a leaf beside them
# The lean trees keep three or fewer registers together, and in R27 one buf_16 leaf drove two registers 1.4 mm
# apart, with a 182 ps edge at typical against sign-off's 150 ps. A leaf of the same tree and level has the same
# latency, and a leaf left with no load is taken out with the buffers above it.
proc drop_idle_buffers {inst} {
    set block [ord::get_db_block]
    while {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm X] getNet]
        if {[llength [$output getITerms]] > 1} break
        set input [[$inst findITerm A] getNet]
        puts "eco: [$inst getName] drives nothing and is taken out"
        [$inst findITerm A] disconnect
        [$inst findITerm X] disconnect
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        if {[$input getWire] ne "NULL"} { odb::dbWire_destroy [$input getWire] }
        set inst ""
        foreach iterm [$input getITerms] { if {[$iterm isOutputSignal]} { set inst [$iterm getInst] } }
        if {$inst eq ""} break
    }
}
proc rehang_far_sinks {far near} {
    set block [ord::get_db_block]
    set leaves [dict create]
    foreach inst [$block getInsts] {
        if {[regexp {^(.*_l0)_[0-9]+$} [$inst getName] -> tree]} { dict lappend leaves $tree $inst }
    }
    set moved 0
    set dropped {}
    dict for {tree insts} $leaves {
        foreach inst $insts {
            if {$inst in $dropped} continue
            set net [[$inst findITerm X] getNet]
            lassign [pin_point [$inst findITerm X]] x0 y0
            set touched 0
            foreach iterm [clock_sinks $net] {
                lassign [pin_point $iterm] x y
                set distance [expr {abs($x - $x0) + abs($y - $y0)}]
                if {$distance <= $far} continue
                set home ""
                set best $near
                foreach other $insts {
                    if {$other eq $inst || $other in $dropped} continue
                    set other_net [[$other findITerm X] getNet]
                    if {[llength [clock_sinks $other_net]] >= 8} continue
                    lassign [pin_point [$other findITerm X]] x1 y1
                    set gap [expr {abs($x - $x1) + abs($y - $y1)}]
                    if {$gap < $best} {
                        set home $other
                        set best $gap
                    }
                }
                if {$home eq ""} {
                    puts [format "eco: %s stays %.0f um from %s, no leaf with room within %.0f um" \
                              [[$iterm getInst] getName] $distance [$inst getName] $near]
                    continue
                }
                set home_net [[$home findITerm X] getNet]
                $iterm disconnect
                $iterm connect $home_net
                if {[$home_net getWire] ne "NULL"} { odb::dbWire_destroy [$home_net getWire] }
                puts [format "eco: %s moved from %s, %.0f um away, to %s, %.0f um away" \
                          [[$iterm getInst] getName] [$inst getName] $distance [$home getName] $best]
                set touched 1
                incr moved
            }
            if {!$touched} continue
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
            if {![llength [clock_sinks $net]]} {
                lappend dropped $inst
                drop_idle_buffers $inst
            }
        }
    }
    puts "eco: $moved far registers moved onto a leaf beside them"
}
rehang_far_sinks 250 100

# Size up clock buffers on the extracted wires
# Routes round the macros came longer than the placement's estimate, and the sample domain's east tap drove its
# tree with 0.53 ns of slew at the slow corner. Buffers whose loads see over 0.2 ns take the next size, which left
# two pins at 0.32 and 0.38 ns after the fill when the limit was 0.25 ns. The sample domain's feed repeaters are
# sized too, because one drove a buf_16 with a 0.17 ns edge in R27.
set clock_buffers {(^clkbuf_.*|_tap|_tap_east|_tap_west|_gates_[0-9]+|_l[0-9]+_[0-9]+|_lfeed[0-9]+_[0-9]+)$}
size_clock_buffers $clock_buffers 0.2 {}

# Repeat the far loads of buf_16 clock nets
# In R27 a buf_16 drove six gates and two SRAM clock buffers up to 890 um away, and the nearer buffer saw 0.295 to
# 0.307 ns at the slow corner, against the constraints' 0.3 ns. Far loads that lie close together get a buf_8
# repeater at their centroid. Far loads that lie on opposite sides are split along their longer side into groups
# that each lie within a quarter of the reach of their centroid, and each group gets a copy of the buf_16 beside
# it, fed from the same net. In trials one repeater between such loads left one load at 0.54 ns, a repeater for
# each group made their branch the latest of the chip by 0.1 ns, which the evening of branches then spread to the
# rest, and copies placed halfway to their groups made every branch of their parent 0.04 ns later. With groups
# within half the reach, a copy that drove two SRAM clock buffers 325 um apart left the farther at 0.305 ns.
proc far_groups {points reach} {
    set xs [lmap point $points { lindex $point 1 }]
    set ys [lmap point $points { lindex $point 2 }]
    set centroid [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    set spread [tcl::mathfunc::max {*}[lmap x $xs y $ys { expr {abs($x - [lindex $centroid 0]) + abs($y - [lindex $centroid 1])} }]]
    if {$spread <= $reach / 4.0 || [llength $points] == 1} { return [list [list $points $centroid $spread]] }
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -real -index $axis $points]
    set half [expr {[llength $sorted] / 2}]
    concat [far_groups [lrange $sorted 0 [expr {$half - 1}]] $reach] [far_groups [lrange $sorted $half end] $reach]
}
proc repeat_far_loads {pattern limit} {
    set block [ord::get_db_block]
    set repeated 0
    foreach inst [$block getInsts] {
        if {![regexp $pattern [$inst getName]] || [[$inst getMaster] getName] ne "sg13g2_buf_16"} continue
        set net [[$inst findITerm X] getNet]
        set worst 0.0
        set loads {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            lappend loads $iterm
            set slew [get_property [get_pins [$iterm getName /]] slew_max]
            if {$slew ne "" && $slew > $worst} { set worst $slew }
        }
        if {$worst <= $limit} continue
        lassign [pin_point [$inst findITerm X]] x0 y0
        set distances [lmap iterm $loads { lassign [pin_point $iterm] x y; expr {abs($x - $x0) + abs($y - $y0)} }]
        set reach [expr {[tcl::mathfunc::max {*}$distances] / 2.0}]
        set far {}
        foreach iterm $loads distance $distances {
            if {$distance <= $reach} continue
            lassign [pin_point $iterm] x y
            lappend far [list $iterm $x $y]
        }
        if {![llength $far] || [llength $far] == [llength $loads]} {
            puts [format "eco: %s drives %.3f ns and has no far loads apart from near ones" [$inst getName] $worst]
            continue
        }
        set groups [far_groups $far $reach]
        if {[llength $groups] == 1} {
            lassign [lindex $groups 0] members point
            set pins [lmap member $members { get_pins [[lindex $member 0] getName /] }]
            insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -location $point \
                -buffer_name [$inst getName]_far -net_name [$inst getName]_far
            puts [format "eco: %s drives %.3f ns, %d of its %d loads beyond %.0f um repeated at %.0f %.0f" \
                      [$inst getName] $worst [llength $members] [llength $loads] $reach {*}$point]
            incr repeated
            continue
        }
        # Merge the nearest groups while the copies would take the input net past the kit's fanout of eight
        set input [[$inst findITerm A] getNet]
        set room [expr {8 - [llength [lmap iterm [$input getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]]}]
        while {[llength $groups] > max($room, 1)} {
            set best {}
            for {set first 0} {$first < [llength $groups]} {incr first} {
                for {set second [expr {$first + 1}]} {$second < [llength $groups]} {incr second} {
                    lassign [lindex $groups $first 1] x1 y1
                    lassign [lindex $groups $second 1] x2 y2
                    set distance [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
                    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $first $second] }
                }
            }
            lassign $best distance first second
            set members [concat [lindex $groups $first 0] [lindex $groups $second 0]]
            set xs [lmap member $members { lindex $member 1 }]
            set ys [lmap member $members { lindex $member 2 }]
            set centroid [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
            set spread [tcl::mathfunc::max {*}[lmap x $xs y $ys { expr {abs($x - [lindex $centroid 0]) + abs($y - [lindex $centroid 1])} }]]
            set groups [lreplace [lreplace $groups $second $second] $first $first [list $members $centroid $spread]]
        }
        if {$room < 1} {
            puts [format "eco: %s drives %.3f ns, but its input net has no room for a copy" [$inst getName] $worst]
            continue
        }
        foreach group $groups index [lsearch -all $groups *] {
            lassign $group members point spread
            set output [clock_buffer [$inst getName]_split$index sg13g2_buf_16 [list $x0 $y0] $input]
            foreach member $members {
                set iterm [lindex $member 0]
                $iterm disconnect
                $iterm connect $output
            }
            puts [format "eco: %s drives %.3f ns, %d of its %d loads beyond %.0f um, within %.0f um of %.0f %.0f, split onto a copy" \
                      [$inst getName] $worst [llength $members] [llength $loads] $reach $spread {*}$point]
        }
        foreach changed [list $net $input] {
            if {[$changed getWire] ne "NULL"} { odb::dbWire_destroy [$changed getWire] }
        }
        incr repeated
    }
    puts "eco: $repeated clock nets repeated or split"
}
repeat_far_loads $clock_buffers 0.25

# Balance the clock taps again on the extracted wires
# The trees were balanced on the placement's estimates, and routing moves each tap by a different amount. New pad
# buffers stand beside their taps, so their short nets go unannotated until the next extraction. The test feeds
# are padded where they come early, and the core's head never is.
set branches {}
foreach {point net} [find_taps {core_tree[01]+_tap}] {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend branches [[$iterm getInst] getName]/A $net }
    }
}
foreach {point net} [find_taps {core_tree[01]+_gates_[0-9]+(_split[0-9]+)?}] {
    foreach iterm [nets_below $net] {
        set inst [$iterm getInst]
        switch -glob [[$inst getMaster] getName] {
            sg13g2_slgcp_1 { lappend branches [$inst getName]/CLK [[$inst findITerm GCLK] getNet] }
            sg13g2_inv_*   { lappend branches [$inst getName]/A [[$inst findITerm Y] getNet] }
        }
    }
}
even_branches $branches {} 0.08

# Take a pad off branches that end after the ceiling
# Branches are evened by their mean, and a lean tree spreads over up to 0.1 ns, so in R27 a wide branch ended
# 0.05 ns past the 3.0 ns insertion target. A pad comes off only while the branch's first register stays within
# 0.2 ns of the ceiling, to keep the core's skew under 0.275 ns. The ceiling leaves 0.08 ns for the kit's timing
# views (0.03 ns later) and the ECO's routes (up to 0.035 ns later in a trial).
set core_root [get_pins u_pad_clk_core/p2c]
set insertion_ceiling 2.92
proc branch_span {net} {
    set values {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
                lappend pending [[$inst findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]] getNet]
            } elseif {$master eq "sg13g2_slgcp_1"} {
                lappend pending [[$inst findITerm GCLK] getNet]
            } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
                set pin [get_pins [$inst getName]/CLK]
                lappend values [expr {min([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
            }
        }
    }
    if {![llength $values]} { return {} }
    list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}
# Take out a pad buffer
proc remove_pad {inst} {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    [$inst findITerm A] disconnect
    [$inst findITerm X] disconnect
    foreach iterm [$output getITerms] {
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    if {[$input getWire] ne "NULL"} { odb::dbWire_destroy [$input getWire] }
}
# Find the pad next to a branch's pin
proc branch_pad {pin net} {
    set block [ord::get_db_block]
    set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {[llength $loads] == 1 && [string match *_gpad* [[[lindex $loads 0] getInst] getName]]} {
            return [[lindex $loads 0] getInst]
        }
        return ""
    }
    set input [[$inst findITerm [lindex [split $pin /] end]] getNet]
    foreach iterm [$input getITerms] {
        if {[$iterm isOutputSignal] && [string match *_pad* [[$iterm getInst] getName]]} {
            if {[llength [$input getITerms]] == 2} { return [$iterm getInst] }
        }
    }
    return ""
}
proc trim_branches {branches root ceiling} {
    set root_arrival [get_property $root arrival_max_rise]
    set spans [dict create]
    foreach {pin net} $branches {
        set span [branch_span $net]
        if {[llength $span]} { dict set spans $pin $span }
    }
    set earliest [tcl::mathfunc::min {*}[lmap {pin span} $spans { lindex $span 0 }]]
    set floor [expr {$root_arrival + $ceiling - 0.2}]
    set latest [tcl::mathfunc::max {*}[lmap {pin span} $spans { lindex $span 1 }]]
    puts [format "eco: core registers %.3f to %.3f ns after the core root, ceiling %.3f ns" \
              [expr {$earliest - $root_arrival}] [expr {$latest - $root_arrival}] $ceiling]
    set trimmed 0
    foreach {pin net} $branches {
        if {![dict exists $spans $pin]} continue
        lassign [dict get $spans $pin] first last
        if {$last - $root_arrival <= $ceiling} continue
        set pad [branch_pad $pin $net]
        if {$pad eq ""} {
            puts [format "eco: %s ends %.3f ns after the root and has no pad to take off" $pin [expr {$last - $root_arrival}]]
            continue
        }
        # Use the pad delays that R27's passes measured
        set gain [expr {[string match *_gpad* [$pad getName]] ? 0.123 : 0.090}]
        if {$first - $gain < $floor} {
            puts [format "eco: %s ends %.3f ns after the root, but a pad off would take its first register to %.3f ns" \
                      $pin [expr {$last - $root_arrival}] [expr {$first - $gain - $root_arrival}]]
            continue
        }
        puts [format "eco: %s ends %.3f ns after the root, pad %s taken off" $pin [expr {$last - $root_arrival}] [$pad getName]]
        remove_pad $pad
        incr trimmed
    }
    puts "eco: $trimmed pads taken off"
}
trim_branches $branches $core_root $insertion_ceiling

even_out [find_taps {sample_tap_(west|east)}] {}
set core_taps [find_taps {core_tree[01]+_(tap|gates_[0-9]+(_split[0-9]+)?)}]
# Pad the test feeds up to the ceiling at most
# In R27 the sample domain's FIFO trees ended 3.05 ns after the core root in shift and capture. Under test the
# mux passes clk_core from A1, and its registers see A1's arrival, the mux and the tree behind it.
foreach mux {u_sample_clock_mux.u_cell u_spi_clock_mux.u_cell} {
    set lag [test_lag $mux $core_taps]
    set count [expr {max(0, int(round(-$lag / $pad_delay)))}]
    lassign [branch_span [[[$block findInst $mux] findITerm X] getNet]] first last
    set last [expr {$last + [get_property [get_pins $mux/A1] arrival_max_rise] - [get_property [get_pins $mux/A0] arrival_max_rise] \
                    - [get_property $core_root arrival_max_rise]}]
    set room [expr {max(0, int(floor(($insertion_ceiling - $last) / $pad_delay)))}]
    if {$room < $count} {
        puts [format "eco: %s ends %.3f ns after the core root under test, room for %d of %d pads" $mux $last $room $count]
        set count $room
    }
    lassign [[$block findInst $mux] getLocation] x y
    pad_pin $mux/A1 [list [um $x] [um $y]] $count
    puts [format "eco: %s lags the core registers by %.3f ns, %d pad buffers on its feed" $mux $lag $count]
}

# The functional mode holds scan_en and test_mode constant, which hides their trees from the repair of limits, so
# the case analysis is lifted around it. Fill, added later, loads every wire further, so the margin is a fifth.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports {scan_en test_mode}]
set_dont_touch [hold_cells]
repair_timing -setup -setup_margin 0.05 -skip_pin_swap -skip_buffer_removal
unset_dont_touch [hold_cells]
repair_timing -hold -hold_margin 0.01
puts [format "eco: repair added %.0f um2 of cells" [expr {[cell_area] - $area_before}]]
detailed_placement
global_route -end_incremental
filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
connect_supplies
detailed_route -output_drc $build/route/drc_eco.rpt -verbose 1
extract_corners_r2 $build/eco
set setup [sta::worst_slack -max]
set hold [worst_hold]
set violations [router_violations]
set antennas [check_antennas]
puts [format "eco: after repair, setup %.3f ns, hold %.3f ns, %s router violations, %s antenna violations" $setup $hold $violations $antennas]

set decap_area 0.0
set fill_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[string match sg13g2_decap_* [$master getName]]} { set decap_area [expr {$decap_area + $area}] }
    if {[string match sg13g2_fill_* [$master getName]]} { set fill_area [expr {$fill_area + $area}] }
}
puts [format "eco: decap %.0f um2, fill %.0f um2, decap share %.1f%%" $decap_area $fill_area [expr {100.0 * $decap_area / ($decap_area + $fill_area)}]]

connect_supplies
save_stage eco
write_verilog $build/eco/helmsman_chip.v
