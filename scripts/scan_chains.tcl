# Helmsman scan chain trace

source flow/setup.tcl

# SCAN_NETLIST names the netlist, SCAN_CHAINS the table to write
set netlist $::env(SCAN_NETLIST)
set table $::env(SCAN_CHAINS)
set chain_count 4

puts "scan_chains: reading $netlist"
read_views
read_verilog $netlist
link_design helmsman_chip
set block [ord::get_db_block]

# Find the core-side net of a pad by its port
proc pad_pin {port pin} {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL"} { error "no port $port" }
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
            return [$inst findITerm $pin]
        }
    }
    error "no pad on port $port"
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

set clock_net [[pad_pin clk_core p2c] getNet]
set test_net [[pad_pin test_mode p2c] getNet]

# Tell whether a net carries test_mode through buffers
proc from_test_mode {net} {
    global test_net
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$net eq $test_net} { return 1 }
        set driver [driver_of $net]
        if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} { return 0 }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}

# Trace a clock pin back to the clk_core pad with test_mode high, and count its inversions
proc clock_inverted {iterm} {
    global clock_net
    set inverted 0
    set net [$iterm getNet]
    for {set depth 0} {$depth < 128} {incr depth} {
        if {$net eq "NULL"} { error "[$iterm getName] has an open clock" }
        if {$net eq $clock_net} { return $inverted }
        set driver [driver_of $net]
        if {$driver eq ""} { error "clock of [[$iterm getInst] getName] has no driver" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        switch -glob $master {
            sg13g2_inv_* { set inverted [expr {!$inverted}]; set net [[$inst findITerm A] getNet] }
            sg13g2_buf_* - sg13g2_dlygate* { set net [[$inst findITerm A] getNet] }
            sg13g2_slgcp_1 { set net [[$inst findITerm CLK] getNet] }
            sg13g2_mux2_* {
                if {![from_test_mode [[$inst findITerm S] getNet]]} {
                    error "clock mux [$inst getName] is not selected by test_mode"
                }
                set net [[$inst findITerm A1] getNet]
            }
            default { error "clock of [[$iterm getInst] getName] comes from [$inst getName] ($master), not the clk_core pad" }
        }
    }
    error "clock trace too deep from [[$iterm getInst] getName]"
}

# Find the next chain element behind a net, through buffers and inverters
# Returns a list of {pin inverted} for every scan data input, lockup latch input and the chain's own scan output pad.
proc next_elements {net out_pin} {
    set found {}
    set queue [list [list $net 0]]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net inverted
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match sg13g2_sdf* $master] && $pin eq "SCD"} {
                lappend found [list $iterm $inverted]
            } elseif {[string match sg13g2_dll* $master] && $pin eq "D"} {
                lappend found [list $iterm $inverted]
            } elseif {$iterm eq $out_pin} {
                lappend found [list $iterm $inverted]
            } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
                set out [$inst findITerm X]
                if {[$out getNet] ne "NULL"} { lappend queue [list [$out getNet] $inverted] }
            } elseif {[string match sg13g2_inv_* $master]} {
                set out [$inst findITerm Y]
                if {[$out getNet] ne "NULL"} { lappend queue [list [$out getNet] [expr {!$inverted}]] }
            }
        }
    }
    return $found
}

# Move a time to the next capture of an edge-triggered element
# Times are in clk_core periods, rising edges at whole numbers. An element that captures on the falling edge takes
# its data half a period after the rising edge.
proc next_edge {time phase} {
    set edge [expr {floor($time - $phase) + 1 + $phase}]
    return [expr {$edge + 0.01}]
}

# Walk each chain from its scan input pad to its scan output pad
set rows {}
set failed 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net [[pad_pin "scan_in\[$chain\]" p2c] getNet]
    set out_pin [pad_pin "scan_out\[$chain\]" c2p]
    set flops 0
    set falling 0
    set latches 0
    set inverted 0
    set time 0.01
    set seen [dict create]
    set broken ""
    while 1 {
        set found [next_elements $net $out_pin]
        if {[llength $found] != 1} {
            set names [lmap item $found { [[lindex $item 0] getInst] getName }]
            set broken "net [$net getName] reaches [llength $found] chain elements ($names) after $flops flops"
            break
        }
        lassign [lindex $found 0] iterm path_inverted
        set inverted [expr {$inverted ^ $path_inverted}]
        if {$iterm eq $out_pin} break
        set inst [$iterm getInst]
        if {[dict exists $seen [$inst getName]]} {
            set broken "chain loops at [$inst getName]"
            break
        }
        dict set seen [$inst getName] 1
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_dll* $master]} {
            # Lockup latch: transparent while GATE_N is low, so it passes data that arrives in that half period
            set gate_low_phase [expr {[clock_inverted [$inst findITerm GATE_N]] ? 0.0 : 0.5}]
            set offset [expr {$time - floor($time)}]
            if {$offset < $gate_low_phase || $offset >= $gate_low_phase + 0.5} {
                set time [next_edge $time $gate_low_phase]
            }
            incr latches
        } else {
            set phase [expr {[clock_inverted [$inst findITerm CLK]] ? 0.5 : 0.0}]
            if {$phase > 0} { incr falling }
            set time [next_edge $time $phase]
            incr flops
        }
        set output [$inst findITerm Q]
        if {[$output getNet] eq "NULL"} {
            set broken "[$inst getName] has an open Q"
            break
        }
        set net [$output getNet]
    }
    if {$broken ne ""} {
        puts "FAIL chain $chain: $broken"
        incr failed
        continue
    }

    # The bench reads scan_out just after each rising edge
    set latency [expr {int(ceil($time - 0.01))}]
    puts "scan_chains: chain $chain has $flops flops ($falling on the falling edge), $latches lockup latches, latency $latency cycles[expr {$inverted ? ", inverted" : ""}]"
    lappend rows [list $chain $flops $latency $inverted]
}

# Write one row per chain: chain, flops, latency in cycles, inversion
if {$failed} {
    puts "scan_chains: $failed broken chains"
    exit 1
}
set channel [open $table w]
foreach row $rows { puts $channel [join $row " "] }
close $channel
puts "scan_chains: wrote $table"
