# Helmsman power estimate of a layout stage

source flow/r2/setup.tcl
proc fail {message} {
    puts "power_estimate: error: $message"
    exit 1
}

# Check the inputs
# POWER_LAYOUT is a stage's database, POWER_ACTIVITY a sign-off run's activity annotation, POWER_SPEF optional
# parasitics in place of the placement's estimate, and POWER_OUTPUT an optional report file.
foreach variable {POWER_LAYOUT POWER_ACTIVITY} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} { fail "$variable is not set" }
}
set inputs [list $::env(POWER_LAYOUT) $::env(POWER_ACTIVITY)]
set parasitics [expr {[info exists ::env(POWER_SPEF)] ? $::env(POWER_SPEF) : ""}]
if {$parasitics ne ""} { lappend inputs $parasitics }
foreach path $inputs {
    if {![file isfile $path] || [file size $path] == 0} { fail "no input file $path" }
}
set report [expr {[info exists ::env(POWER_OUTPUT)] ? $::env(POWER_OUTPUT) : ""}]

# Read the typical corner, as sign-off prices power
define_corners typ
set capacitance_scale {typ 1.0}
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
foreach macro $macro_masters {
    # As sign-off: the flow platform's view where it has one, else the kit's
    set view $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/${macro}_typ_1p20V_25C.lib
    if {![file exists $view]} { set view $kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib }
    read_liberty $view
}
read_db $::env(POWER_LAYOUT)
set_wire_values_r2
if {$parasitics ne ""} { read_spef $parasitics } else { estimate_parasitics -placement }
set_cmd_units -time ns -capacitance pF -resistance kOhm
puts "power_estimate: read $::env(POWER_LAYOUT)"

# Load the outputs as the boards do, and drive the inputs as sign-off does
foreach port [get_ports *] {
    switch [get_property $port direction] {
        output { set_load -pin_load 5.0 $port }
        input { set_driving_cell -lib_cell sg13g2_buf_4 -pin X -input_transition_rise 0 -input_transition_fall 0 $port }
    }
}

# Set the workload's activity by name
# The annotation's values are per second and the command's per ns. Cells that a layout makes (tree, pad, hold and
# repair buffers) mean other cells in another layout, so they take the activity that propagates to them.
namespace eval ::so {}
set channel [open $::env(POWER_ACTIVITY)]
set annotated 0
while {[gets $channel line] >= 0} {
    if {![regexp {^set "::so::activity\(([^)]*)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} continue
    # The file escapes the brackets of bus bits
    set name [string map {\\ {}} $name]
    if {[regexp {^(clkbuf|core_|sample_|adc_trunk|spi_test|dac_select|dac_clock|wire|hold|rebuffer|load_slew|fanout|max_cap|split|scan_in_delay)} $name]} continue
    if {[regexp {_g?pad[0-9]*\.} $name]} continue
    set ::so::activity($name) [list $density $duty]
    incr annotated
}
close $channel
if {$annotated == 0} { fail "no activity lines in $::env(POWER_ACTIVITY)" }
set matched 0
foreach pin [get_pins -hierarchical *] {
    set name [string map {\\ {} / .} [get_full_name $pin]]
    if {![info exists ::so::activity($name)]} continue
    lassign $::so::activity($name) density duty
    set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
    incr matched
}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {![info exists ::so::activity($name)]} continue
    lassign $::so::activity($name) density duty
    set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
}
if {$matched == 0} { fail "no pin of the layout matches the activity's names" }

# Sum the power by group
# The clock tree is every buffer, inverter, delay cell and mux that a clock reaches before a register, a clock
# gate or a macro.
set groups {}
set counts {}
set total 0.0
foreach inst [sta::network_leaf_instances] {
    set power [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
    set total [expr {$total + $power}]
    set master [get_property $inst ref_name]
    if {[regexp {^sg13g2_s?df} $master]} {
        set group registers
    } elseif {$master eq "sg13g2_slgcp_1"} {
        set group "clock gates"
    } else {
        continue
    }
    dict incr counts $group
    dict set groups $group [expr {[dict exists $groups $group] ? [dict get $groups $group] + $power : $power}]
}
set block [ord::get_db_block]
set tree {}
set pending {}
foreach port {clk_core adc_clk spi_sclk} {
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        set pad [$iterm getInst]
        if {[string match sg13g2_IOPad* [[$pad getMaster] getName]]} { lappend pending [[$pad findITerm p2c] getNet] }
    }
}
while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[dict exists $tree [$inst getName]] || ![regexp {^sg13g2_(buf|inv|dlygate|mux2|slgcp)} $master]} continue
        if {$master eq "sg13g2_slgcp_1"} {
            if {[[$iterm getMTerm] getName] eq "CLK"} { lappend pending [[$inst findITerm GCLK] getNet] }
            continue
        }
        dict set tree [$inst getName] 1
        foreach output {X Y} {
            set pin [$inst findITerm $output]
            if {$pin ne "NULL" && [$pin getNet] ne "NULL"} { lappend pending [$pin getNet] }
        }
    }
}
foreach name [dict keys $tree] {
    set power [lindex [sta::instance_power [get_cells $name] [sta::cmd_scene]] 3]
    if {[regexp {_gpad[0-9]*$} $name]} {
        set group "clock pads behind gates"
    } elseif {[regexp {_pad[0-9]*$} $name]} {
        set group "clock pads in front"
    } elseif {[string match clkbuf* $name]} {
        set group "clock tree builder"
    } elseif {[regexp {_l[0-9]+_[0-9]+$} $name]} {
        set group "clock lean trees"
    } else {
        set group "clock trunks and taps"
    }
    dict incr counts $group
    dict set groups $group [expr {[dict exists $groups $group] ? [dict get $groups $group] + $power : $power}]
}
# Add the registers' missing clock-pin power
# The router's report counts half of a register's clock-pin internal power that sign-off's counts (2.928 against
# 5.904 uW on one free-running register of R26's layout), so the registers' power is added again times 0.828,
# the share that brings R26's routed layout to its sign-off figure of 44.06 mW. The estimate compares forms of
# one design, and the power goal is judged by sign-off alone.
set registers [expr {[dict exists $groups registers] ? [dict get $groups registers] : 0.0}]
set estimate [expr {$total + 0.828 * $registers}]
set lines [list [format "power_estimate: %s, %s, %d of the annotation's %d names on pins" $::env(POWER_LAYOUT) \
                     [expr {$parasitics eq "" ? "placement's wires" : $parasitics}] $matched $annotated]]
dict for {group power} $groups {
    lappend lines [format "power_estimate: %-26s %6d cells %7.3f mW" $group [dict get $counts $group] [expr {$power * 1e3}]]
}
set clock 0.0
dict for {group power} $groups { if {[string match clock* $group] && $group ne "clock gates"} { set clock [expr {$clock + $power}] } }
lappend lines [format "power_estimate: clock tree %.3f mW, router's total %.3f mW" [expr {$clock * 1e3}] [expr {$total * 1e3}]]
lappend lines [format "power_estimate: estimate %.2f mW" [expr {$estimate * 1e3}]]
foreach line $lines { puts $line }
if {$report ne ""} {
    set channel [open $report w]
    puts $channel [join $lines \n]
    close $channel
}
