# Helmsman slack on the flow's and on sign-off's parasitics

source flow/setup.tcl

# CORRELATION_LAYOUT names the routed layout (the router's database or a DEF), CORRELATION_MODE and
# CORRELATION_CORNER the mode and the corner (slow or fast), CORRELATION_FLOW_SPEF and CORRELATION_SIGNOFF_SPEF the
# two extractions of that corner
set layout $::env(CORRELATION_LAYOUT)
set mode $::env(CORRELATION_MODE)
set corner $::env(CORRELATION_CORNER)
set extractions [list signoff $::env(CORRELATION_SIGNOFF_SPEF) flow $::env(CORRELATION_FLOW_SPEF)]
set path_count 100

# Read the Liberty that sign-off reads at this corner
# Sign-off takes the standard cells from the flow platform (revision 0.1.3), where the flow's own timing reads the
# kit's 0.1.4, and the pads and memories from the kit. One corner is loaded, as in sign-off.
set names {
    slow {stdcell slow_1p08V_125C io slow_1p08V_3p0V_125C sram slow_1p08V_125C}
    fast {stdcell fast_1p32V_m40C io fast_1p32V_3p6V_m40C sram fast_1p32V_m55C}
}
if {![dict exists $names $corner]} { error "correlation: no corner $corner (slow or fast)" }
set name [dict get $names $corner]
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_[dict get $name stdcell].lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_[dict get $name io].lib
foreach macro $macro_masters {
    read_liberty $kit/sg13g2_sram/lib/${macro}_[dict get $name sram].lib
}

# Read the layout
if {[file extension $layout] eq ".def"} {
    read_views
    read_def $layout
} else {
    read_db $layout
}
set routed {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} { dict set routed $net 1 }
}
puts "correlation: $layout, [dict size $routed] routed nets"

# Constrain the mode as sign-off does
# Sign-off propagates every real clock, times on-chip variation with the constraints' 5% derates, and checks
# recovery, removal and clock gating.
set ::clock_tree_built 1
read_mode $mode
foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Count the routed nets whose driver has no parasitics
# Nets that a file lacks keep what the file before gave them, so every file must also hold a net for each routed one.
proc unannotated_nets {routed} {
    with_output_to_variable text { report_parasitic_annotation -report_unannotated }
    set count 0
    foreach line [split $text \n] {
        set driver [string trim $line]
        if {$driver eq "" || [string match Found* $driver]} continue
        set pin [get_pins -quiet $driver]
        if {$pin ne ""} {
            set net [get_nets -quiet -of_objects $pin]
            if {$net in {"" NULL}} continue
            set net [sta::sta_to_db_net $net]
        } else {
            set port [get_ports -quiet $driver]
            if {$port eq ""} continue
            set net [[sta::sta_to_db_port $port] getNet]
        }
        if {[dict exists $routed $net]} { incr count }
    }
    return $count
}
proc spef_nets {file} {
    if {[catch { exec grep -c {^\*D_NET } $file } count]} { return 0 }
    return $count
}

# Find the slack of every endpoint, each from its worst path over every path group
proc end_slacks {side} {
    set slacks {}
    foreach end [find_timing_paths -path_delay $side -group_path_count 1000000] {
        set pin [get_full_name [get_property $end endpoint]]
        set slack [get_property $end slack]
        if {![dict exists $slacks $pin] || $slack < [dict get $slacks $pin]} { dict set slacks $pin $slack }
    }
    return $slacks
}
proc worst_ends {slacks count} {
    dict keys [lrange [lsort -real -stride 2 -index 1 $slacks] 0 [expr {2 * $count - 1}]]
}

# Time the mode on each extraction
# Sign-off's file is read first, because a later file leaves the nets that it lacks as they were.
foreach {source file} $extractions {
    read_spef $file
    set missing [unannotated_nets $routed]
    if {$missing > 0} { error "correlation: $missing routed nets without parasitics after reading $file" }
    set nets [spef_nets $file]
    if {$nets < [dict size $routed]} {
        error "correlation: $file holds $nets nets, fewer than the [dict size $routed] routed ones"
    }
    puts "correlation: $source parasitics from $file, $nets nets, every routed net annotated"
    foreach side {max min} {
        set slacks($source,$side) [end_slacks $side]
        if {[dict size $slacks($source,$side)] < $path_count} {
            error "correlation: only [dict size $slacks($source,$side)] $side endpoints on $source parasitics"
        }
    }
}

# Write every endpoint's slack where CORRELATION_SLACKS names a file
if {[info exists ::env(CORRELATION_SLACKS)]} {
    set channel [open $::env(CORRELATION_SLACKS) w]
    foreach {source file} $extractions {
        foreach side {max min} {
            dict for {pin value} $slacks($source,$side) { puts $channel "$source\t$side\t[format %.6f $value]\t$pin" }
        }
    }
    close $channel
}

# Report each endpoint and the differences, flow minus sign-off
set summary "correlation: $mode $corner"
foreach {side check} {max setup min hold} {
    set rows {}
    foreach pin [lsort -unique [concat [worst_ends $slacks(signoff,$side) $path_count] [worst_ends $slacks(flow,$side) $path_count]]] {
        if {![dict exists $slacks(signoff,$side) $pin] || ![dict exists $slacks(flow,$side) $pin]} {
            error "correlation: $pin is timed on one extraction only"
        }
        lappend rows [list $pin [dict get $slacks(signoff,$side) $pin] [dict get $slacks(flow,$side) $pin]]
    }
    set rows [lsort -real -index 1 $rows]
    puts [format "\n%s %s %s, the %d worst endpoints of either extraction (%d), slack in ns" \
              $mode $corner $check $path_count [llength $rows]]
    puts [format "%-70s %9s %9s %8s" endpoint signoff flow diff]
    set worst_diff 0.0
    set total 0.0
    set bias 0.0
    foreach row $rows {
        lassign $row pin reference flow
        set diff [expr {$flow - $reference}]
        puts [format "%-70s %9.4f %9.4f %+8.4f" $pin $reference $flow $diff]
        if {abs($diff) > abs($worst_diff)} { set worst_diff $diff }
        set total [expr {$total + abs($diff)}]
        set bias [expr {$bias + $diff}]
    }
    set mean [expr {$total / [llength $rows]}]
    set bias [expr {$bias / [llength $rows]}]
    puts [format "%s worst slack: signoff %.4f, flow %.4f; difference worst %+.4f, mean absolute %.4f, mean %+.4f" \
              $check [lindex $rows 0 1] [tcl::mathfunc::min {*}[lmap row $rows { lindex $row 2 }]] $worst_diff $mean $bias]
    append summary [format " %s worst_diff=%.4f mean_diff=%.4f bias=%+.4f" $check [expr {abs($worst_diff)}] $mean $bias]
}
puts "\n$summary"
