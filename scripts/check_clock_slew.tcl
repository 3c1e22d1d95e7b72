# Helmsman clock-path slew

# CHECK_MODES lists the modes, CHECK_SDC_DIR holds their constraints. Where a mode limits the slew on clock paths
# (set_max_transition -clock_path), CHECK_DEF names the final layout and CHECK_SPEF_SLOW and CHECK_SPEF_FAST its
# parasitics ("placement" for an estimate), and every pin of the clock trees is measured at both corners.
set modes [expr {[info exists ::env(CHECK_MODES)] ? $::env(CHECK_MODES) : "func shift bist capture"}]
set sdc_dir [expr {[info exists ::env(CHECK_SDC_DIR)] ? $::env(CHECK_SDC_DIR) : "constraints"}]
set failed 0

# Read an SDC file and those it sources, with continued lines joined
proc sdc_lines {path} {
    global sdc_dir
    if {![file exists $path]} { error "no constraint file $path" }
    set channel [open $path]
    set text [string map [list "\\\n" " "] [read $channel]]
    close $channel
    set lines {}
    set number 0
    foreach line [split $text "\n"] {
        incr number
        set line [string trim $line]
        if {[regexp {^source\s+(\S+)} $line -> sourced]} {
            if {![file exists $sourced]} { set sourced [file join $sdc_dir [file tail $sourced]] }
            lappend lines {*}[sdc_lines $sourced]
        } elseif {[string match "set_max_transition*" $line]} {
            lappend lines [list "$path:$number" $line]
        }
    }
    return $lines
}

# Find each mode's clock-path slew limits
set limits [dict create]
foreach mode $modes {
    foreach item [sdc_lines [file join $sdc_dir $mode.sdc]] {
        lassign $item place line
        if {[string first "-clock_path" $line] < 0} continue
        set value ""
        foreach word [regsub -all {\[[^]]*\]} $line ""] {
            if {[string is double -strict $word]} { set value $word; break }
        }
        if {$value eq ""} {
            puts "FAIL clock_slew $mode: no value in '$line' ($place)"
            incr failed
            continue
        }
        if {![info exists ::env(CHECK_CORNER)]} { puts "check_clock_slew: $mode limits clock-path slew to $value ns at $place" }
        if {![dict exists $limits $mode] || $value < [dict get $limits $mode]} { dict set limits $mode $value }
    }
}
if {![dict size $limits]} {
    if {$failed} { exit 1 }
    puts "PASS clock_slew: no mode of $modes sets set_max_transition -clock_path, so there is no clock-path limit to measure"
    exit 0
}

# Measure one corner and mode in a session of its own, so that each slew is that corner's alone
if {![info exists ::env(CHECK_CORNER)]} {
    foreach corner {slow fast} {
        set variable CHECK_SPEF_[string toupper $corner]
        if {![info exists ::env($variable)] || (![file exists $::env($variable)] && $::env($variable) ne "placement")} {
            puts "FAIL clock_slew $corner: no parasitics ($variable) to measure the clock-path slew with"
            incr failed
        }
    }
    if {![info exists ::env(CHECK_DEF)] || ![file exists $::env(CHECK_DEF)]} {
        puts "FAIL clock_slew: no layout (CHECK_DEF) to measure the clock-path slew on"
        incr failed
    }
    if {$failed} { exit 1 }
    set tool [info nameofexecutable]
    foreach mode [dict keys $limits] {
        foreach corner {slow fast} {
            set status [catch {exec env CHECK_CORNER=$corner CHECK_MODE=$mode CHECK_LIMIT=[dict get $limits $mode] \
                $tool -exit -no_splash [info script] 2>@1} output]
            puts [join [lsearch -all -inline -regexp [split $output "\n"] {^(PASS|FAIL|check_clock_slew)}] "\n"]
            if {$status} { incr failed }
        }
    }
    if {$failed} {
        puts "check_clock_slew: $failed corner and mode runs failed"
        exit 1
    }
    puts "check_clock_slew: passed"
    exit 0
}

# Read the corner's views, the layout, the mode and the parasitics
source flow/setup.tcl
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set limit $::env(CHECK_LIMIT)
define_corners $corner
set suffix [dict get {slow {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C}
                      fast {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C}} $corner]
lassign $suffix cell_corner pad_corner macro_corner
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_$pad_corner.lib
foreach macro $macro_masters { read_liberty $kit/sg13g2_sram/lib/${macro}_$macro_corner.lib }
read_views
read_def $::env(CHECK_DEF)
set ::clock_tree_built 1
read_sdc [file join $sdc_dir $mode.sdc]
set_propagated_clock [all_clocks]
set parasitics $::env(CHECK_SPEF_[string toupper $corner])
if {$parasitics eq "placement"} {
    # Estimates from placement serve only to try the check on a layout that is not routed yet
    puts "check_clock_slew: $mode $corner: note: wire parasitics estimated from placement, not extracted"
    set_wire_rc -signal -layer Metal3
    set_wire_rc -clock -layer Metal4
    estimate_parasitics -placement
} else {
    read_spef $parasitics
}

# Collect the clock network: from each clock's source through buffers, inverters, gates, muxes and pads to the clock
# pins of registers, latches and memories
set block [ord::get_db_block]
set clock_pins {CLK GATE GATE_N A_CLK B_CLK}
set pins [dict create]
set queue {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set name [get_full_name $source]
        set bterm [$block findBTerm $name]
        if {$bterm ne "NULL"} {
            lappend queue [$bterm getNet]
        } else {
            set iterm [$block findITerm $name]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { lappend queue [$iterm getNet] }
        }
    }
}
set visited [dict create]
while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $visited $net]} continue
    dict set visited $net 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        set full "[$inst getName]/$pin"
        # Leave out the board side of the pads, whose slew follows the board's load and driver
        if {$master eq "bondpad_70x70" || ([string match sg13g2_IOPad* $master] && $pin eq "pad")} {
            if {[string match sg13g2_IOPadIn* $master]} {
                foreach output [$inst getITerms] {
                    if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
                }
            }
            continue
        }
        if {[$iterm getIoType] eq "OUTPUT"} { dict set pins $full 1; continue }
        if {[string match sg13g2_*df* $master] || [string match sg13g2_dl* $master] || [string match RM_* $master]} {
            if {$pin in $clock_pins} { dict set pins $full 1 }
            continue
        }
        if {[string match sg13g2_slgcp* $master] && $pin ne "CLK"} continue
        dict set pins $full 1
        foreach output [$inst getITerms] {
            if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
        }
    }
}

# Read the slew at each pin against the limit
set over {}
set worst 0.0
set worst_pin ""
foreach full [dict keys $pins] {
    set pin [get_pins -quiet $full]
    if {$pin eq ""} continue
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
        set worst $slew
        set worst_pin $full
    }
    if {$slew > $limit} { lappend over [format "%s %.3f" $full $slew] }
}
puts [format "check_clock_slew: %s %s: %d clock pins, worst %.3f ns at %s" $mode $corner [dict size $pins] $worst $worst_pin]
if {[llength $over]} {
    puts "FAIL clock_slew $mode $corner: [llength $over] clock pins over $limit ns: [lrange $over 0 9]"
    exit 1
}
puts "PASS clock_slew $mode $corner: every clock pin within $limit ns"
