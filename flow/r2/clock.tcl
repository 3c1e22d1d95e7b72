# Helmsman release 2.0 clock distribution procedures

# Convert between database units and microns
proc um {value} { expr {$value / double([[ord::get_db_block] getDefUnits])} }
proc dbu {value} { expr {round($value * [[ord::get_db_block] getDefUnits])} }

# Place a clock buffer at a point, driven from a net, and return its output net
proc clock_buffer {name master point input} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set output [odb::dbNet_create $block ${name}_clk]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
    lassign $point x y
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
    return $output
}

# Run a wire from a net at one point to another point, with repeaters at most step um apart
# The last repeater stands at the far point, unless the caller puts a cell of its own there; the last net is
# returned, and every net made is added to the list named by nets.
proc clock_wire {prefix input from to step master nets {last 1}} {
    upvar $nets made
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set pieces [expr {max(1, int(ceil($length / $step)))}]
    set net $input
    for {set piece 1} {$piece <= $pieces - ($last ? 0 : 1)} {incr piece} {
        set share [expr {$piece / double($pieces)}]
        # Walk the x leg first, then the y leg, so that repeaters follow the route
        set along [expr {$share * $length}]
        set dx [expr {abs($x1 - $x0)}]
        if {$along <= $dx} {
            set point [list [expr {$x0 + ($x1 > $x0 ? $along : -$along)}] $y0]
        } else {
            set rest [expr {$along - $dx}]
            set point [list $x1 [expr {$y0 + ($y1 > $y0 ? $rest : -$rest)}]]
        }
        set net [clock_buffer ${prefix}_$piece $master $point $net]
        lappend made $net
    }
    return $net
}

# Collect the clock sinks on a net, leaving out pads and the given pins
proc clock_sinks {net {skip {}}} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [$iterm getSigType] in {POWER GROUND}} continue
        if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} continue
        if {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" in $skip} continue
        lappend sinks $iterm
    }
    return $sinks
}

# Clock nets behind gates and inverters, which the tree builder leaves alone unless they are named
proc nets_behind {nets} {
    set found {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            switch -glob [[$inst getMaster] getName] {
                sg13g2_slgcp_1 { lappend found [[$inst findITerm GCLK] getNet] }
                sg13g2_inv_*   { lappend found [[$inst findITerm Y] getNet] }
            }
        }
    }
    return $found
}

# Location of a pin's instance in microns
proc pin_point {iterm} {
    lassign [[$iterm getInst] getLocation] x y
    list [um $x] [um $y]
}

# Split sinks into two halves across the longer side of their box, at the median
proc split_sinks {sinks} {
    set xs [lmap sink $sinks { lindex $sink 0 }]
    set ys [lmap sink $sinks { lindex $sink 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $sinks]
    set half [expr {[llength $sorted] / 2}]
    list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
}

# Build the bisection tree of a sink list: {leaf point sinks} or {node point left right}
# A leaf stands at its sinks' centroid, and each node midway between its two children, so that both branches of
# a node are equally long.
proc bisect_sinks {sinks depth} {
    if {$depth == 0 || [llength $sinks] < 2} {
        set xs [lmap sink $sinks { lindex $sink 0 }]
        set ys [lmap sink $sinks { lindex $sink 1 }]
        set point [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
        return [list leaf $point $sinks]
    }
    lassign [split_sinks $sinks] low high
    set left [bisect_sinks $low [expr {$depth - 1}]]
    set right [bisect_sinks $high [expr {$depth - 1}]]
    lassign [lindex $left 1] x1 y1
    lassign [lindex $right 1] x2 y2
    list node [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]] $left $right
}

# Lay the buffers of a bisection tree below a driven net at its node's point
# Both branches of a node get the same number of repeaters, since they are equally long. Each leaf gets a tap
# buffer for its registers. Clock gates and inverters hang straight from taps of their own, eight to a tap, two
# levels above the leaves: the trees behind them are deep, and on a leaf's tap the tree builder would put them at
# the bottom of the tap's tree and then delay every other register to meet them. The SRAMs' clock pins hang from
# the same taps, so that the macros take their clock before the registers that feed them: their inputs need
# less hold, and their read paths, the longest of the chip, gain the same time. Taps are returned as {point net}
# pairs.
proc lay_bisection {tree prefix input step trunk_master tap_master nets} {
    upvar $nets made
    set kind [lindex $tree 0]
    set point [lindex $tree 1]
    if {$kind eq "leaf"} {
        set tap [clock_buffer ${prefix}_tap $tap_master $point $input]
        set taps [list $point $tap]
        set gated {}
        foreach sink [lindex $tree 2] {
            set iterm [lindex $sink 2]
            if {[regexp {^sg13g2_(slgcp|inv)_} [[[$iterm getInst] getMaster] getName]]} {
                lappend gated $iterm
                continue
            }
            $iterm disconnect
            $iterm connect $tap
        }
        lappend taps {*}[gate_taps $gated $prefix $point $input $tap_master]
        return $taps
    }
    set taps {}
    if {[tree_height $tree] == 2} {
        lassign [take_gated $tree] tree gated
        set feed $input
        if {[llength $gated] > 48} {
            # Feed the gates' taps from a buffer of their own where they would take the node past eight loads
            set feed [clock_buffer ${prefix}_gates $tap_master $point $input]
            lappend made $feed
        }
        lappend taps {*}[gate_taps $gated $prefix $point $feed $tap_master]
    }
    foreach side {0 1} child [lrange $tree 2 3] {
        set child_point [lindex $child 1]
        set length [expr {abs([lindex $child_point 0] - [lindex $point 0]) + abs([lindex $child_point 1] - [lindex $point 1])}]
        set net [clock_wire ${prefix}${side} $input $point $child_point $step $trunk_master made [expr {[lindex $child 0] eq "node"}]]
        lappend taps {*}[lay_bisection $child ${prefix}${side} $net $step $trunk_master $tap_master made]
    }
    return $taps
}

# Pad clock branches to the latest of them
# Each branch is {input pin, net behind it}: a tap's input and output, or a clock gate's CLK and GCLK. The mean
# latency of the registers behind each is brought up to within a window below the latest with pad buffers in front
# of its input, in two passes as even_out does. The caller refreshes the parasitics between passes.
proc even_branches {branches refresh {window 0.0}} {
    global pad_delay
    set block [ord::get_db_block]
    for {set pass 0} {$pass < 2} {incr pass} {
        set latencies {}
        foreach {pin net} $branches { dict set latencies $pin [mean_latency $net] }
        set latest [tcl::mathfunc::max {*}[dict values $latencies]]
        set ranked [lsort -real -decreasing -stride 2 -index 1 $latencies]
        puts "clock: latest branches [lmap {pin value} [lrange $ranked 0 11] { format {%s %.3f} $pin $value }]"
        puts "clock: earliest branches [lmap {pin value} [lrange $ranked end-11 end] { format {%s %.3f} $pin $value }]"
        set padded {}
        set total 0
        foreach {pin net} $branches {
            set lag [expr {($latest - $window - [dict get $latencies $pin]) / $pad_delay}]
            set count [expr {$pass == 0 ? int(floor($lag)) : int(round($lag))}]
            if {$count <= 0} continue
            set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
            lassign [[$block findInst $inst_name] getLocation] x y
            pad_branch $pin [list [um $x] [um $y]] $count
            lappend padded $net [dict get $latencies $pin] $count
            incr total $count
        }
        puts [format "clock: %d branches, latest %.3f ns, %d pad buffers in pass %d" [expr {[llength $branches] / 2}] $latest $total $pass]
        if {![llength $padded]} break
        eval $refresh
        set gains {}
        foreach {net before count} $padded { lappend gains [expr {([mean_latency $net] - $before) / $count}] }
        set pad_delay [expr {[tcl::mathop::+ {*}$gains] / [llength $gains]}]
        puts [format "clock: a pad buffer adds %.3f ns" $pad_delay]
    }
}

# Input pins below a net, through the buffers that the tree builder put there
proc nets_below {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            lappend found {*}[nets_below [[$inst findITerm X] getNet]]
        } else {
            lappend found $iterm
        }
    }
    return $found
}

# Copy a clock gate for some of its registers, placed at their centroid
proc copy_gate {inst loads suffix} {
    set block [ord::get_db_block]
    set copy [odb::dbInst_create $block [$inst getMaster] [$inst getName]_$suffix]
    foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        if {$name eq "GCLK" || [$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
        [$copy findITerm $name] connect [$iterm getNet]
    }
    set net [odb::dbNet_create $block [$inst getName]_${suffix}_gclk]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    set xs {}
    set ys {}
    foreach iterm $loads {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
        $iterm disconnect
        $iterm connect $net
    }
    $copy setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $copy setPlacementStatus PLACED
    return $copy
}

# Height of a bisection tree above its leaves
proc tree_height {tree} {
    if {[lindex $tree 0] eq "leaf"} { return 0 }
    expr {1 + max([tree_height [lindex $tree 2]], [tree_height [lindex $tree 3]])}
}

# Take the clock gates, inverters and macro clock pins out of a tree's leaves, and return {tree pins}
proc take_gated {tree} {
    if {[lindex $tree 0] eq "leaf"} {
        set kept {}
        set gated {}
        foreach sink [lindex $tree 2] {
            set master [[[lindex $sink 2] getInst] getMaster]
            if {[$master isBlock] || [regexp {^sg13g2_(slgcp|inv)_} [$master getName]]} {
                lappend gated [lindex $sink 2]
            } else {
                lappend kept $sink
            }
        }
        return [list [list leaf [lindex $tree 1] $kept] $gated]
    }
    lassign [take_gated [lindex $tree 2]] left left_gated
    lassign [take_gated [lindex $tree 3]] right right_gated
    list [list node [lindex $tree 1] $left $right] [concat $left_gated $right_gated]
}

# Hang clock gates and inverters from taps of their own at a point, eight to a tap, and return {point net} pairs
proc gate_taps {pins prefix point input master} {
    set taps {}

    # Give each macro a buffer of its own beside its clock pins, which lie far apart along the macros' edges
    set block [ord::get_db_block]
    set macros {}
    set loads {}
    foreach iterm $pins {
        if {[[[$iterm getInst] getMaster] isBlock]} { dict lappend macros [[$iterm getInst] getName] $iterm } else { lappend loads $iterm }
    }
    set index 0
    dict for {name group} $macros {
        set box [[lindex $group 0] getBBox]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] ${prefix}_macro_$index]
        set net [odb::dbNet_create $block ${prefix}_macro_${index}_clk]
        $net setSigType CLOCK
        [$buffer findITerm X] connect $net
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $net
        }
        $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$box yMin] - round(10 * [$block getDefUnits])}]
        $buffer setPlacementStatus PLACED
        lappend loads [$buffer findITerm A]
        incr index
    }
    set pins $loads
    for {set first 0} {$first < [llength $pins]} {incr first 8} {
        set tap [clock_buffer ${prefix}_gates_$first $master $point $input]
        lappend taps $point $tap
        foreach iterm [lrange $pins $first [expr {$first + 7}]] {
            $iterm disconnect
            $iterm connect $tap
        }
    }
    return $taps
}

# Put pad buffers in front of a clock pin, at a point
# The new nets take the pin's name with every character but letters and digits made an underscore, since an
# escaped bus index in a net name does not survive the parasitics file.
proc pad_branch {pin point count} {
    regsub -all {[^A-Za-z0-9]+} $pin _ name
    for {set index 0} {$index < $count} {incr index} {
        insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list [get_pins $pin]] -location $point \
            -buffer_name ${name}_pad -net_name ${name}_pad
    }
}
