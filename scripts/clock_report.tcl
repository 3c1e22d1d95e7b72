# Helmsman clock skew and insertion delay

source flow/setup.tcl
set stage $::env(CLOCK_STAGE)
set mode [expr {[info exists ::env(CLOCK_MODE)] ? $::env(CLOCK_MODE) : "func"}]
load_stage $stage
set ::clock_tree_built 1
read_mode $mode
set_propagated_clock [all_clocks]
if {$stage in {route eco fill}} {
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
    write_spef $build/$stage/clock_report.spef
    read_spef $build/$stage/clock_report.spef
} else {
    estimate_parasitics -placement
}

# Name the tap or trunk that a clock pin hangs from
proc tree_branch {pin} {
    set net [$pin getNet]
    for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst]; break }
        }
        if {$driver eq ""} { return port }
        set name [$driver getName]
        if {[regexp {^(core_tap_\d+|sample_tap_\w+|dac_clock)$} $name]} { return $name }
        set input ""
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} { set input $iterm; break }
        }
        if {$input eq ""} { return $name }
        set net [$input getNet]
    }
    return other
}

# Gather the latency of every register and macro clock pin, late at the slow corner
puts "clock_report: $stage, mode $mode"
set block [ord::get_db_block]
set groups {}
foreach pin [get_pins -hierarchical */CLK* -filter "direction==input"] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "sg13g2_slgcp_1"} continue
    set clocks [get_property $pin clocks]
    if {![llength $clocks]} continue
    set rise [get_property $pin arrival_max_rise]
    set fall [get_property $pin arrival_max_fall]
    if {$rise eq "" || $fall eq ""} continue
    set latency [expr {min($rise, $fall)}]
    set iterm [$block findITerm [get_full_name $pin]]
    if {$iterm eq "NULL"} continue
    set clock [get_name [lindex $clocks 0]]
    dict lappend groups [list $clock [tree_branch $iterm]] $latency
}

# Report each clock and each of its branches
set rows {}
foreach key [lsort [dict keys $groups]] {
    lassign $key clock branch
    set values [dict get $groups $key]
    dict lappend rows $clock {*}$values
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "clock_report: %-10s %-18s %6d pins  latency %.3f to %.3f ns, mean %.3f, spread %.3f" \
              $clock $branch [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean \
              [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
}
dict for {clock values} $rows {
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "clock_report: %-10s %-18s %6d pins  latency %.3f to %.3f ns, mean %.3f, spread %.3f" \
              $clock all [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean \
              [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
}

# Add the timer's own view at both corners
foreach corner {slow fast} {
    puts "clock_report: timer, $corner corner"
    report_clock_latency -corner $corner
}
report_clock_skew
