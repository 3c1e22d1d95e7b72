# Helmsman hold cells by endpoint

source flow/setup.tcl
set corner fast
proc fail {message} {
    puts "hold_classes: error: $message"
    exit 1
}

# Check the inputs
foreach variable {HOLD_LAYOUT HOLD_SPEF HOLD_MODE} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} { fail "$variable is not set" }
}
set layout $::env(HOLD_LAYOUT)
set parasitics $::env(HOLD_SPEF)
set mode $::env(HOLD_MODE)
set report [expr {[info exists ::env(HOLD_OUTPUT)] ? $::env(HOLD_OUTPUT) : ""}]
foreach path [list $layout $parasitics constraints/$mode.sdc] {
    if {![file isfile $path] || [file size $path] == 0} { fail "no input file $path" }
}

# Read the fast corner alone, so that every arrival is that corner's
define_corners $corner
read_liberty -corner $corner $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner $corner $kit/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
foreach macro $macro_masters { read_liberty -corner $corner $kit/sg13g2_sram/lib/${macro}_fast_1p32V_m55C.lib }
if {[file extension $layout] eq ".def"} {
    read_views
    read_def $layout
} else {
    read_db $layout
}
set ::clock_tree_built 1
read_mode $mode
set_propagated_clock [all_clocks]
read_spef -corner $corner $parasitics
puts "hold_classes: read $layout with $parasitics, mode $mode, $corner corner"

set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc master_of {inst} { [$inst getMaster] getName }
proc is_hold {inst} { regexp {^(hold|scan_in_delay)} [$inst getName] }
proc is_repeater {inst} { regexp {^sg13g2_(buf|inv|dlygate)} [master_of $inst] }
proc is_register {inst} { regexp {^sg13g2_(s?df|dl[lh])} [master_of $inst] }
proc is_pad {inst} { string match sg13g2_IOPad* [master_of $inst] }
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}
proc driver_of {net} {
    if {$net eq "NULL"} { return "" }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}
proc sta_pin {iterm} { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
proc pin_name {iterm} { return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }

# Find the clock pin of a register, latch or macro pin's port
proc clock_pin {inst {data_pin ""}} {
    set names {CLK GATE GATE_N}
    if {[[$inst getMaster] isBlock]} {
        set port [expr {[string match B_* $data_pin] ? "B" : "A"}]
        set names [expr {[string match ?_BIST_* $data_pin] ? "${port}_BIST_CLK" : "${port}_CLK"}]
    }
    foreach name $names {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { return $iterm }
    }
    return ""
}

# Take a clock pin's latency as its earlier late arrival, which is that of the source's rising edge at an inverted
# sink as well as at a plain one
proc latency {iterm} {
    set pin [sta_pin $iterm]
    set rise [get_property $pin arrival_max_rise]
    set fall [get_property $pin arrival_max_fall]
    if {![string is double -strict $rise] || ![string is double -strict $fall]} { return "" }
    set value [expr {min($rise, $fall)}]
    if {abs($value) > 1e6} { return "" }
    return $value
}

# Name the clock port whose functional path reaches a clock pin
# Clock muxes pass their A0 input in operation, gates their CLK input.
set domains [dict create]
proc clock_domain {iterm} {
    global domains
    set net [$iterm getNet]
    set visited {}
    while {$net ne "NULL" && $net ni $visited} {
        lappend visited $net
        if {[dict exists $domains $net]} { return [dict get $domains $net] }
        set driver [driver_of $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        set master [master_of $inst]
        if {[is_pad $inst]} {
            set domain unknown
            set pad [$inst findITerm pad]
            if {$pad ne "NULL" && [$pad getNet] ne "NULL"} {
                foreach bterm [[$pad getNet] getBTerms] { set domain [$bterm getName] }
            }
            foreach seen $visited { dict set domains $seen $domain }
            return $domain
        }
        set input [lindex [lmap name {A A0 CLK} { expr {[$inst findITerm $name] ne "NULL" ? $name : [continue]} }] 0]
        if {$input eq "" || ![regexp {^sg13g2_(buf|inv|dlygate|mux2|slgcp)} $master]} break
        set net [[$inst findITerm $input] getNet]
    }
    return unknown
}

# Trace a pin back through hold cells and repeaters to the register or port that drives it
proc launch_behind {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 200} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            if {$net ne "NULL" && [llength [$net getBTerms]]} { return [list port [[lindex [$net getBTerms] 0] getName]] }
            return {}
        }
        set inst [$driver getInst]
        if {[is_register $inst]} { return [list register $inst] }
        if {[is_pad $inst]} {
            set pad [$inst findITerm pad]
            if {$pad ne "NULL" && [$pad getNet] ne "NULL" && [llength [[$pad getNet] getBTerms]]} {
                return [list port [[lindex [[$pad getNet] getBTerms] 0] getName]]
            }
            return {}
        }
        if {![is_hold $inst] && ![is_repeater $inst]} { return {} }
        set input [$inst findITerm A]
        if {$input eq "NULL"} { return {} }
        set net [$input getNet]
    }
    return {}
}

# Find the launch of the shortest timed path into a pin, or failing that the nearest register behind it
proc launch_of {iterm} {
    set behind [launch_behind $iterm]
    if {[llength $behind] || [[$iterm getMTerm] getName] eq "SCD"} { return $behind }
    set paths [find_timing_paths -to [sta_pin $iterm] -path_delay min -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths]} {
        set start [get_property [lindex $paths 0] startpoint]
        set name [get_full_name $start]
        if {[get_ports -quiet $name] ne ""} { return [list port $name] }
        set inst [$::block findInst [get_full_name [get_cells -of_objects $start]]]
        if {$inst ne "NULL" && ([is_register $inst] || [[$inst getMaster] isBlock])} { return [list register $inst] }
    }
    set pending [list [$iterm getNet]]
    set visited {}
    while {[llength $pending] && [llength $visited] < 2000} {
        set pending [lassign $pending net]
        if {$net eq "NULL" || $net in $visited} continue
        lappend visited $net
        set driver [driver_of $net]
        if {$driver eq ""} continue
        set inst [$driver getInst]
        if {[is_register $inst] || [[$inst getMaster] isBlock]} { return [list register $inst] }
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getSigType] ni {POWER GROUND}} { lappend pending [$input getNet] }
        }
    }
    return {}
}

# Sort an endpoint into a class
# Returns the class, the capture clock pin and the launch clock pin, either empty where there is none, and the port
# that launches, if one does.
proc endpoint_class {iterm} {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[[$inst getMaster] isBlock]} {
        set launch [launch_of $iterm]
        set launch_clock [expr {[lindex $launch 0] eq "register" ? [clock_pin [lindex $launch 1]] : ""}]
        return [list sram_input [clock_pin $inst $pin] $launch_clock]
    }
    if {![is_register $inst]} { return [list other "" ""] }
    set capture_clock [clock_pin $inst]
    set launch [launch_of $iterm]
    lassign $launch kind source
    set launch_clock [expr {$kind eq "register" ? [clock_pin $source] : ""}]
    if {$pin eq "SCD"} {
        if {$kind eq "port"} { return [list scan_port $capture_clock "" $source] }
        if {$launch_clock eq ""} { return [list other $capture_clock ""] }
        if {[$launch_clock getNet] eq [$capture_clock getNet]} { return [list scan_leaf $capture_clock $launch_clock] }
        return [list scan_across $capture_clock $launch_clock]
    }
    if {$kind eq "port"} { return [list data_port $capture_clock "" $source] }
    if {$launch_clock eq ""} { return [list other $capture_clock ""] }
    if {[clock_domain $launch_clock] ne [clock_domain $capture_clock]} { return [list crossing $capture_clock $launch_clock] }
    return [list functional $capture_clock $launch_clock]
}

# Collect the hold cells
set hold_cells {}
foreach inst [$block getInsts] {
    if {[is_hold $inst]} { lappend hold_cells $inst }
}
if {![llength $hold_cells]} { fail "no hold cells (hold*, scan_in_delay*) in $layout" }
puts "hold_classes: [llength $hold_cells] hold cells"

# Follow each cell forward through hold cells and repeaters to the pins that its chain ends at
# Antenna diodes hang on the nets but end nothing, so they are passed over.
proc endpoints_of {inst} {
    set found {}
    set pending [list [output_net $inst]]
    set visited {}
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {$net eq "NULL" || $net in $visited} continue
        lappend visited $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [$iterm getSigType] in {POWER GROUND}} continue
            set load [$iterm getInst]
            if {[master_of $load] eq "sg13g2_antennanp"} continue
            if {[is_hold $load] || [is_repeater $load]} {
                lappend pending [output_net $load]
            } else {
                lappend found $iterm
            }
        }
    }
    return $found
}

# Classify each endpoint once, and each cell by the endpoint with the least hold slack
set classes [dict create]
set ports [dict create]
set ends 0
set mixed 0
foreach inst $hold_cells {
    set endpoints [endpoints_of $inst]
    set best ""
    set names {}
    foreach iterm $endpoints {
        if {![dict exists $classes $iterm]} {
            dict set classes $iterm [endpoint_class $iterm]
            incr ends
        }
        set slack [get_property [sta_pin $iterm] slack_min]
        if {![string is double -strict $slack]} { set slack 1e30 }
        if {$best eq "" || $slack < [lindex $best 1]} { set best [list $iterm $slack] }
        lappend names [lindex [dict get $classes $iterm] 0]
    }
    if {[llength [lsort -unique $names]] > 1} { incr mixed }
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {$best eq ""} {
        lappend members(other) [list $inst $area "" "" ""]
        continue
    }
    lassign [dict get $classes [lindex $best 0]] class capture_clock launch_clock port
    lappend members($class) [list $inst $area $capture_clock $launch_clock [lindex $best 0]]
    if {$port ne ""} { dict incr ports "$class $port" }
}
puts "hold_classes: $ends endpoints, $mixed cells serve endpoints of more than one class"

# Report each class with the skew between its launch and capture clock pins
set lines {}
lappend lines "hold_classes: layout $layout, mode $mode, $corner corner"
lappend lines "hold_classes: skew is the capture clock pin's late arrival less the launch clock pin's, in ns"
lappend lines [format "hold_classes: %-12s %6s %10s %9s %9s %9s %7s" class cells area_um2 pairs mean_skew worst_skew later]
set total 0
set total_area 0.0
set crossings [dict create]
set ends_of_other [dict create]
foreach class {scan_leaf scan_across scan_port functional crossing sram_input data_port other} {
    set count 0
    set area 0.0
    set served {}
    if {[info exists members($class)]} {
        foreach item $members($class) {
            lassign $item inst cell_area capture_clock launch_clock endpoint
            incr count
            set area [expr {$area + $cell_area}]
            if {$class eq "other"} {
                dict incr ends_of_other [expr {$endpoint eq "" ? "none" : "[master_of [$endpoint getInst]]/[[$endpoint getMTerm] getName]"}]
            }
            if {$capture_clock eq "" || $launch_clock eq ""} continue
            set key "$capture_clock $launch_clock"
            if {[dict exists $served $key]} continue
            set capture [latency $capture_clock]
            set launch [latency $launch_clock]
            if {$capture eq "" || $launch eq ""} continue
            dict set served $key [expr {$capture - $launch}]
            if {$class eq "crossing"} { dict incr crossings "[clock_domain $launch_clock] -> [clock_domain $capture_clock]" }
        }
    }
    set skews [dict values $served]
    if {[llength $skews]} {
        set mean [format %+.3f [expr {[tcl::mathop::+ {*}$skews] / [llength $skews]}]]
        set worst [format %+.3f [tcl::mathfunc::max {*}$skews]]
    } else {
        set mean -
        set worst -
    }
    lappend lines [format "hold_classes: %-12s %6d %10.1f %9d %9s %9s %7d" $class $count $area [llength $skews] $mean $worst \
                       [llength [lmap value $skews { expr {$value > 0 ? 1 : [continue]} }]]]
    incr total $count
    set total_area [expr {$total_area + $area}]
}

# Count every scan hop, with or without hold cells, for scale
set hops [dict create]
foreach inst [$block getInsts] {
    if {![is_register $inst]} continue
    set scan_input [$inst findITerm SCD]
    if {$scan_input eq "NULL" || [$scan_input getNet] eq "NULL"} continue
    lassign [launch_behind $scan_input] kind source
    if {$kind eq "port"} {
        dict incr hops "from a port"
    } elseif {$kind eq "register" && [clock_pin $source] ne ""} {
        dict incr hops [expr {[[clock_pin $source] getNet] eq [[clock_pin $inst] getNet] ? "within a leaf" : "across leaves"}]
    } else {
        dict incr hops "through logic"
    }
}
set counts [lmap kind {"within a leaf" "across leaves" "from a port" "through logic"} {
    format "%s %d" $kind [expr {[dict exists $hops $kind] ? [dict get $hops $kind] : 0}]
}]
lappend lines "hold_classes: scan hops in the layout: [join $counts {, }]"

# Name the crossings, the launching ports and the pins that the other cells end at
dict for {pair count} $crossings { lappend lines "hold_classes: crossing pairs $pair: $count" }
dict for {pair count} $ports { lappend lines "hold_classes: [lindex $pair 0] cells from port [lindex $pair 1]: $count" }
set ends_of_other [lsort -stride 2 -index 1 -integer -decreasing $ends_of_other]
if {[dict size $ends_of_other]} { lappend lines "hold_classes: other cells end at [join [lmap {pin count} [lrange $ends_of_other 0 15] { format "%s %d" $pin $count }] {, }]" }
set named [llength [lmap inst $hold_cells { expr {[string match hold* [$inst getName]] ? 1 : [continue]} }]]
lappend lines [format "hold_classes: %-12s %6d %10.1f (%d hold*, %d scan_in_delay*)" total $total $total_area $named [expr {[llength $hold_cells] - $named}]]
foreach line $lines { puts $line }

# Check that every hold cell is counted once, then keep the lines
if {$total != [llength $hold_cells]} { fail "classes hold $total cells, the layout [llength $hold_cells]" }
if {$report ne ""} {
    file mkdir [file dirname $report]
    set channel [open $report w]
    puts $channel [join $lines "\n"]
    close $channel
}
puts "hold_classes: every hold cell classified"
