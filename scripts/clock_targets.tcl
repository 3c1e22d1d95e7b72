# Helmsman clock targets

source flow/setup.tcl
proc fail {message} {
    puts "clock_targets: error: $message"
    exit 1
}

# Check the inputs
foreach variable {CLOCK_LAYOUT CLOCK_SPEF CLOCK_CORNER CLOCK_MODE} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} { fail "$variable is not set" }
}
set layout $::env(CLOCK_LAYOUT)
set parasitics $::env(CLOCK_SPEF)
set corner $::env(CLOCK_CORNER)
set mode $::env(CLOCK_MODE)
set report [expr {[info exists ::env(CLOCK_OUTPUT)] ? $::env(CLOCK_OUTPUT) : ""}]
if {$corner ni {slow fast}} { fail "CLOCK_CORNER is '$corner', not slow or fast" }
if {$mode ni {func shift capture}} { fail "CLOCK_MODE is '$mode', not func, shift or capture" }
foreach path [list $layout $parasitics constraints/$mode.sdc] {
    if {![file isfile $path] || [file size $path] == 0} { fail "no input file $path" }
}

# Read one corner alone, so that every arrival is that corner's
set supply [dict get {slow 1p08V_125C fast 1p32V_m40C} $corner]
set pads [dict get {slow 1p08V_3p0V_125C fast 1p32V_3p6V_m40C} $corner]
set memories [dict get {slow 1p08V_125C fast 1p32V_m55C} $corner]
define_corners $corner
read_liberty -corner $corner $kit/sg13g2_stdcell/lib/sg13g2_stdcell_${corner}_$supply.lib
read_liberty -corner $corner $kit/sg13g2_io/lib/sg13g2_io_${corner}_$pads.lib
foreach macro $macro_masters { read_liberty -corner $corner $kit/sg13g2_sram/lib/${macro}_${corner}_$memories.lib }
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
puts "clock_targets: read $layout with $parasitics, mode $mode, $corner corner"

set block [ord::get_db_block]
proc master_of {inst} { [$inst getMaster] getName }
proc is_register {inst} { regexp {^sg13g2_(s?df|dl[lh])} [master_of $inst] }
proc is_pad {inst} { string match sg13g2_IOPad* [master_of $inst] }
proc sta_pin {iterm} { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
proc pin_name {iterm} { return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }

# Take a pin's late arrival of the source's rising edge, the earlier of its rise and fall at an inverted sink too
proc arrival {iterm} {
    set pin [sta_pin $iterm]
    set rise [get_property $pin arrival_max_rise]
    set fall [get_property $pin arrival_max_fall]
    if {![string is double -strict $rise] || ![string is double -strict $fall]} { return "" }
    set value [expr {min($rise, $fall)}]
    if {abs($value) > 1e6} { return "" }
    return $value
}

# Find the clk_core pad's core-side pin
set core_port [$block findBTerm clk_core]
if {$core_port eq "NULL"} { fail "no port clk_core in $layout" }
set core_root ""
foreach iterm [[$core_port getNet] getITerms] {
    if {[string match sg13g2_IOPadIn* [master_of [$iterm getInst]]]} { set core_root [[$iterm getInst] findITerm p2c] }
}
if {$core_root eq "" || $core_root eq "NULL"} { fail "no input pad on clk_core" }
set root_arrival [arrival $core_root]
if {$root_arrival eq ""} { fail "no clock arrival at [pin_name $core_root] in $mode" }

# Walk the tree from the core root
# Buffers, inverters, delay cells, gates and the clock muxes' test inputs pass the clock on; each register, latch
# and macro clock pin is a sink, sorted by the clock mux that it sits behind, if any.
set clock_pins {CLK GATE GATE_N A_CLK B_CLK A_BIST_CLK B_BIST_CLK}
set sinks [dict create]
# Count the core registers and macros below each net, to find the head
set below [dict create]
proc walk {net domain} {
    global clock_pins sinks below
    set found 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [$iterm getSigType] in {POWER GROUND}} continue
        set inst [$iterm getInst]
        set master [master_of $inst]
        set pin [[$iterm getMTerm] getName]
        if {[is_register $inst] || [[$inst getMaster] isBlock]} {
            if {$pin in $clock_pins} {
                dict lappend sinks $domain [list $iterm [expr {[[$inst getMaster] isBlock] ? "macro" : "register"}]]
                if {$domain eq "core"} { incr found }
            }
            continue
        }
        set next $domain
        if {[regexp {^sg13g2_mux2} $master]} {
            if {$pin ni {A0 A1}} continue
            set next [$inst getName]
        } elseif {[regexp {^sg13g2_slgcp} $master]} {
            if {$pin ne "CLK"} continue
        } elseif {![regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { incr found [walk [$output getNet] $next] }
        }
    }
    dict set below $net $found
    return $found
}
walk [$core_root getNet] core
if {![dict exists $sinks core]} { fail "no register or macro clock pin behind [pin_name $core_root]" }

# Measure a group of sinks from the core root and from the port
proc measure {items} {
    global root_arrival
    set values {}
    set registers {}
    foreach item $items {
        lassign $item iterm kind
        set value [arrival $iterm]
        if {$value eq ""} continue
        lappend values $value
        if {$kind eq "register"} { lappend registers $value }
    }
    if {![llength $values]} { return {} }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set skew [expr {[llength $registers] ? [tcl::mathfunc::max {*}$registers] - [tcl::mathfunc::min {*}$registers] : 0.0}]
    return [list [llength $values] [expr {$mean - $root_arrival}] [expr {[tcl::mathfunc::min {*}$values] - $root_arrival}] \
                [expr {[tcl::mathfunc::max {*}$values] - $root_arrival}] $mean [tcl::mathfunc::min {*}$values] \
                [tcl::mathfunc::max {*}$values] $skew [llength $registers]]
}

set lines {}
lappend lines "clock_targets: layout $layout, mode $mode, $corner corner"
lappend lines [format "clock_targets: clk_core pad %s at %.3f ns from the port" [pin_name $core_root] $root_arrival]
set core [measure [dict get $sinks core]]
if {![llength $core]} { fail "no arrival at the core registers in $mode" }
lassign $core count mean minimum maximum port_mean port_minimum port_maximum skew registers
set core_mean $port_mean
lappend lines [format "clock_targets: core insertion from root %d pins mean %.3f min %.3f max %.3f ns" $count $mean $minimum $maximum]
lappend lines [format "clock_targets: core insertion from port %d pins mean %.3f min %.3f max %.3f ns" $count $port_mean $port_minimum $port_maximum]
lappend lines [format "clock_targets: core skew %d registers %.3f ns" $registers $skew]

# Measure the head, from the core root to the first net whose loads split the core registers
# Pad buffers inserted ahead of the trunk sit here, so their count shows with the delay.
set net [$core_root getNet]
set head_cells {}
for {set depth 0} {$depth < 100} {incr depth} {
    set branches {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [dict exists $below [$output getNet]] \
                    && [dict get $below [$output getNet]] > 0} {
                lappend branches $output
            }
        }
    }
    if {[llength $branches] != 1} break
    set output [lindex $branches 0]
    lappend head_cells [[$output getInst] getName]
    set net [$output getNet]
}
set head_end $core_root
foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set head_end $iterm }
}
set head_arrival [arrival $head_end]
if {$head_arrival eq ""} { fail "no clock arrival at the head's end [pin_name $head_end]" }
set padded 0
set pad_delay 0.0
foreach name $head_cells {
    if {![regexp {_pad[0-9]*$} $name]} continue
    set inst [$block findInst $name]
    set pad_delay [expr {$pad_delay + [arrival [$inst findITerm X]] - [arrival [$inst findITerm A]]}]
    incr padded
}
lappend lines [format "clock_targets: core head %.3f ns to %s, %d cells, %d pad buffers of %.3f ns" \
                   [expr {$head_arrival - $root_arrival}] [pin_name $head_end] [llength $head_cells] $padded $pad_delay]

# Measure the test domains behind the clock muxes
# In func the muxes pass their own clocks, so they are measured only in shift and capture.
set all_registers {}
foreach item [dict get $sinks core] {
    if {[lindex $item 1] eq "register"} { lappend all_registers [lindex $item 0] }
}
if {$mode in {shift capture}} {
    set muxes [lsearch -all -inline -not [dict keys $sinks] core]
    if {![llength $muxes]} { fail "no clock mux behind [pin_name $core_root] in $mode" }
    foreach mux $muxes {
        set domain [measure [dict get $sinks $mux]]
        if {![llength $domain]} { fail "no arrival behind $mux in $mode" }
        lassign $domain count mean minimum maximum port_mean port_minimum port_maximum skew registers
        lappend lines [format "clock_targets: test %s %d pins from root mean %.3f min %.3f max %.3f ns, offset %+.3f ns from the core mean" \
                           $mux $count $mean $minimum $maximum [expr {$port_mean - $core_mean}]]
        foreach item [dict get $sinks $mux] {
            if {[lindex $item 1] eq "register"} { lappend all_registers [lindex $item 0] }
        }
    }
    set values [lmap iterm $all_registers { set value [arrival $iterm]; expr {$value eq "" ? [continue] : $value} }]
    lappend lines [format "clock_targets: clk_core skew %d registers %.3f ns, every domain under test" [llength $values] \
                       [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
}

# Collect every pin of the clock network from each clock's source
# The board side of the pads is left out, since the board's driver sets its edges.
set queue {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set bterm [$block findBTerm [get_full_name $source]]
        if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} { lappend queue [$bterm getNet] }
    }
}
set network [dict create]
set visited [dict create]
while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $visited $net]} continue
    dict set visited $net 1
    foreach iterm [$net getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set inst [$iterm getInst]
        set master [master_of $inst]
        set pin [[$iterm getMTerm] getName]
        if {$master eq "bondpad_70x70" || ([is_pad $inst] && $pin eq "pad")} {
            if {[string match sg13g2_IOPadIn* $master]} {
                set core_side [$inst findITerm p2c]
                if {$core_side ne "NULL" && [$core_side getNet] ne "NULL"} { lappend queue [$core_side getNet] }
            }
            continue
        }
        dict set network $iterm 1
        if {[$iterm isOutputSignal] || [is_register $inst] || [[$inst getMaster] isBlock]} continue
        if {[regexp {^sg13g2_slgcp} $master] && $pin ne "CLK"} continue
        if {[regexp {^sg13g2_mux2} $master] && $pin ni {A0 A1}} continue
        if {![regexp {^sg13g2_(buf|inv|dlygate|mux2|slgcp)} $master]} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
        }
    }
}
set worst {all {0.0 ""} tree {0.0 ""}}
foreach iterm [dict keys $network] {
    set slew [get_property [sta_pin $iterm] slew_max]
    if {![string is double -strict $slew]} continue
    foreach part [expr {[is_pad [$iterm getInst]] ? "all" : "all tree"}] {
        if {$slew > [lindex [dict get $worst $part] 0]} { dict set worst $part [list $slew [pin_name $iterm]] }
    }
}
if {[lindex [dict get $worst all] 1] eq ""} { fail "no slew on the clock network" }
lappend lines [format "clock_targets: clock slew max %.3f ns at %s, %d pins" {*}[dict get $worst all] [dict size $network]]
lappend lines [format "clock_targets: clock slew max %.3f ns at %s, pads left out" {*}[dict get $worst tree]]

# Print and keep the lines
foreach line $lines { puts $line }
if {$report ne ""} {
    file mkdir [file dirname $report]
    set channel [open $report w]
    puts $channel [join $lines "\n"]
    close $channel
}
