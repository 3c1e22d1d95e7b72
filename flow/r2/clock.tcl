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
        lappend taps {*}[gate_taps $gated $prefix $point $input $tap_master made 0]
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
        lappend taps {*}[gate_taps $gated $prefix $point $feed $tap_master made [expr {$feed eq $input ? 2 : 0}]]
    }
    foreach side {0 1} child [lrange $tree 2 3] {
        set child_point [lindex $child 1]
        set length [expr {abs([lindex $child_point 0] - [lindex $point 0]) + abs([lindex $child_point 1] - [lindex $point 1])}]
        set net [clock_wire ${prefix}${side} $input $point $child_point $step $trunk_master made [expr {[lindex $child 0] eq "node"}]]
        lappend taps {*}[lay_bisection $child ${prefix}${side} $net $step $trunk_master $tap_master made]
    }
    return $taps
}

# Lean trees below the taps
# Below each tap, registers are grouped by bisection at the median into leaves of at most eight pins whose wire
# from the leaf's centroid stays under a length, and leaves into levels of at most eight above them, each group
# within one region of the floorplan, since a channel between macros opens only to the west. Each buffer stands
# at the centroid of what it drives and is the smallest that drives its estimated load (pins and a spanning tree
# of wire) with an edge near 0.15 ns at the slow corner. Every register of a tap then hangs the same number of
# levels below it, so the tree needs no buffers to balance itself, and its leaves toggle a small cell.

# Rectilinear spanning tree length in um over points {x y ...}, grown from the first point
proc lean_wire {points} {
    if {[llength $points] < 2} { return 0.0 }
    set joined [list [lindex $points 0]]
    set rest [lrange $points 1 end]
    set total 0.0
    while {[llength $rest]} {
        set best 0
        set nearest ""
        set index 0
        foreach p $rest {
            foreach q $joined {
                set d [expr {abs([lindex $p 0] - [lindex $q 0]) + abs([lindex $p 1] - [lindex $q 1])}]
                if {$nearest eq "" || $d < $nearest} { set nearest $d; set best $index }
            }
            incr index
        }
        set total [expr {$total + $nearest}]
        lappend joined [lindex $rest $best]
        set rest [lreplace $rest $best $best]
    }
    return $total
}

# Centroid of points {x y ...}
proc lean_centroid {points} {
    set xs [lmap p $points { lindex $p 0 }]
    set ys [lmap p $points { lindex $p 1 }]
    list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

# Group points {x y pin capacitance} into {centroid wire pins capacitance} groups of at most size pins whose wire
# from their centroid stays within max_wire um; three or fewer stay together, since a lone register far from the
# rest would otherwise get a chain of buffers that drive one pin each and reach it 0.3 ns before the others
proc lean_groups {points size max_wire} {
    set centre [lean_centroid $points]
    set wire [lean_wire [concat [list $centre] $points]]
    if {[llength $points] <= 3 || ([llength $points] <= $size && $wire <= $max_wire)} {
        return [list [list $centre $wire [lmap p $points { lindex $p 2 }] [tcl::mathop::+ {*}[lmap p $points { lindex $p 3 }]]]]
    }
    lassign [split_sinks $points] low high
    concat [lean_groups $low $size $max_wire] [lean_groups $high $size $max_wire]
}

# Build a lean tree below a net and return the number of buffers made
# The settings are a dict: leaf_wire and inner_wire in um; sizes and inner_sizes, for the leaves and the levels
# above them, {load master ...} with loads in fF in rising order; inputs {master capacitance ...} in fF; sink, a
# register clock pin's capacitance in fF; wire, the fF per um of wire; region, a command that names the
# floorplan region of a point; and feed_far, 1 to feed far top nodes over repeaters.
proc lean_tree {net prefix settings} {
    dict with settings {}
    set block [ord::get_db_block]
    set feeds {}
    set sinks [clock_sinks $net]
    if {[llength $sinks] <= 1} { return 0 }

    # Keep a few inverters and gates on the net itself, since the trees behind them are as deep as a lean tree
    set direct [lmap iterm $sinks { expr {[string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]] ? [continue] : $iterm} }]
    if {[llength $direct] > 4} { set direct {} }
    set sinks [lmap iterm $sinks { expr {$iterm in $direct ? [continue] : $iterm} }]
    set points [lmap iterm $sinks { list {*}[pin_point $iterm] $iterm $sink }]
    if {[llength $points] <= 1} { return 0 }
    set level 0
    set made 0
    while {1} {
        set by_region {}
        foreach p $points { dict lappend by_region [{*}$region {*}[lrange $p 0 1]] $p }
        set groups {}
        dict for {name members} $by_region {
            lappend groups {*}[lean_groups $members 8 [expr {$level == 0 ? $leaf_wire : $inner_wire}]]
        }
        set next {}
        set index 0
        foreach group $groups {
            lassign $group point wire items pins
            set load [expr {$pins + [dict get $settings wire] * $wire}]
            set master [lindex $sizes end]
            foreach {limit size} [expr {$level == 0 ? $sizes : $inner_sizes}] { if {$load <= $limit} { set master $size; break } }
            set name ${prefix}_l${level}_$index
            set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
            set output [odb::dbNet_create $block ${name}_clk]
            $output setSigType CLOCK
            [$inst findITerm X] connect $output
            foreach iterm $items {
                $iterm disconnect
                $iterm connect $output
            }
            lassign $point x y
            $inst setLocation [dbu $x] [dbu $y]
            $inst setPlacementStatus PLACED
            lappend next [list $x $y [$inst findITerm A] [dict get $inputs $master]]
            incr index
            incr made
        }
        set points $next
        incr level
        if {[llength $points] + [llength $direct] <= 8 || [llength $points] == 1} {
            # Where feed_far is set, a top node far from the net's driver is fed over buf_8 repeaters at most
            # 350 um apart. The sample domain's taps take it: their registers spread up to 1.6 mm from the tap.
            # The core taps do not: a feed into a macro channel came 0.34 ns after the rest of its tap in a trial.
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver_point [pin_point $iterm] }
            }
            set index 0
            foreach p $points {
                set distance [expr {abs([lindex $p 0] - [lindex $driver_point 0]) + abs([lindex $p 1] - [lindex $driver_point 1])}]
                set feed $net
                if {$feed_far && $distance > $inner_wire} {
                    set feed [clock_wire ${prefix}_lfeed$index $net $driver_point [lrange $p 0 1] 350.0 sg13g2_buf_8 feeds 0]
                    incr made [llength $feeds]
                    set feeds {}
                }
                [lindex $p 2] connect $feed
                incr index
            }
            return $made
        }
    }
}

# Pad clock branches to the latest of them
# Each branch is {input pin, net behind it}: a tap's input and output, or a clock gate's CLK and GCLK. The mean
# latency of the registers behind each is brought up to within a window below the latest with pad buffers, in
# three passes: the first stays short of the latest, and the later ones make up the rest with the delay that each
# kind of pad showed. A gate's pads stand behind it and toggle only while it is open; a tap's and an inverter's
# stand in front and toggle every cycle, so they are the smallest buffer. The caller refreshes the parasitics
# between passes.
proc even_branches {branches refresh {window 0.0}} {
    global pad_delay
    set block [ord::get_db_block]
    set delays [dict create front $pad_delay gate $pad_delay]
    for {set pass 0} {$pass < 3} {incr pass} {
        set latencies {}
        foreach {pin net} $branches { dict set latencies $pin [mean_latency $net] }
        set latest [tcl::mathfunc::max {*}[dict values $latencies]]
        set ranked [lsort -real -decreasing -stride 2 -index 1 $latencies]
        puts "clock: latest branches [lmap {pin value} [lrange $ranked 0 11] { format {%s %.3f} $pin $value }]"
        puts "clock: earliest branches [lmap {pin value} [lrange $ranked end-11 end] { format {%s %.3f} $pin $value }]"
        set padded {}
        set total 0
        foreach {pin net} $branches {
            set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
            set kind [expr {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" ? "gate" : "front"}]
            set lag [expr {($latest - $window - [dict get $latencies $pin]) / [dict get $delays $kind]}]
            set count [expr {$pass == 0 ? int(floor($lag)) : int(round($lag))}]
            if {$count <= 0} continue
            lassign [$inst getLocation] x y
            pad_branch $pin [list [um $x] [um $y]] $count
            lappend padded $net [dict get $latencies $pin] $count $kind
            incr total $count
        }
        puts [format "clock: %d branches, latest %.3f ns, %d pad buffers in pass %d" [expr {[llength $branches] / 2}] $latest $total $pass]
        # The first pass rounds down, so it can pad nothing where a later pass would
        if {![llength $padded]} {
            if {$pass > 0} break
            continue
        }
        eval $refresh
        set gains {}
        foreach {net before count kind} $padded { dict lappend gains $kind [expr {([mean_latency $net] - $before) / $count}] }
        dict for {kind values} $gains {
            dict set delays $kind [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
            puts [format "clock: a %s pad adds %.3f ns" $kind [dict get $delays $kind]]
        }
    }
    set pad_delay [dict get $delays front]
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
# The pins are grouped by place within each region of the floorplan, and each tap is sized to its estimated load
# (pins and a spanning tree of wire from the point) as the lean trees size theirs. Taps stay at the node: fed
# over repeaters to their pins, the far ones came up to 0.16 ns later in a trial and made the latest branch of
# the chip later. Where the groups would take the input past eight loads, with reserve more still to come,
# buffers at the node share them out.
proc gate_taps {pins prefix point input master nets reserve} {
    upvar $nets made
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
    set by_region {}
    foreach iterm $loads {
        set pin_at [pin_point $iterm]
        dict lappend by_region [sink_region {*}$pin_at] [list {*}$pin_at $iterm 3.0]
    }
    set groups {}
    dict for {region members} $by_region { lappend groups {*}[lean_groups $members 8 1e9] }
    set room [expr {8 - $reserve - [llength [lmap iterm [$input getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]]}]
    set sources [lmap group $groups { set input }]
    if {[llength $groups] > $room} {
        set sources {}
        for {set first 0} {$first < [llength $groups]} {incr first 8} {
            set shared [clock_buffer ${prefix}_gshare$first $master $point $input]
            lappend made $shared
            foreach group [lrange $groups $first [expr {$first + 7}]] { lappend sources $shared }
        }
    }
    set index 0
    foreach group $groups source $sources {
        lassign $group centre wire items pins
        set load [expr {$pins + 0.16 * [lean_wire [concat [list $point] [lmap iterm $items { pin_point $iterm }]]]}]
        set size [expr {$load <= 160.0 ? "sg13g2_buf_8" : "sg13g2_buf_16"}]
        set tap [clock_buffer ${prefix}_gates_$index $size $point $source]
        lappend taps $point $tap
        foreach iterm $items {
            $iterm disconnect
            $iterm connect $tap
        }
        incr index
    }
    return $taps
}

# Put pad buffers on a clock branch, at a point
# A clock gate's pads go behind it, between its output and its loads, as buf_4; any other pin's go in front of
# it as buf_1. The new nets take the pin's name with every character but letters and digits made an underscore,
# since an escaped bus index in a net name does not survive the parasitics file.
proc pad_branch {pin point count} {
    regsub -all {[^A-Za-z0-9]+} $pin _ name
    set block [ord::get_db_block]
    set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    for {set index 0} {$index < $count} {incr index} {
        if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
            insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [[[$inst findITerm GCLK] getNet] getName]] \
                -location $point -buffer_name ${name}_gpad -net_name ${name}_gpad
        } else {
            insert_buffer -buffer_cell sg13g2_buf_1 -load_pins [list [get_pins $pin]] -location $point \
                -buffer_name ${name}_pad -net_name ${name}_pad
        }
    }
}

# Put pad buffers in front of a test feed or a tap, at a point
# As release 1.0's procedure of the same name, with the smallest buffer, since these toggle every cycle
proc pad_pin {pin point count} {
    for {set index 0} {$index < $count} {incr index} {
        set name [string map {/ _ . _} $pin]_pad
        insert_buffer -buffer_cell sg13g2_buf_1 -load_pins [list [get_pins $pin]] -location $point \
            -buffer_name $name -net_name $name
    }
}

# Size up clock buffers whose loads see a slow edge
# The lean trees size each buffer on an estimate of its wire, and the placement's estimate of the routes, which
# go round the macros, can be longer. Each named buffer whose worst load pin sees more than the limit at the slow
# corner takes the next size, up to buf_16, in up to three rounds; the caller's refresh updates the parasitics.
proc size_clock_buffers {pattern limit refresh} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set next {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
    for {set round 0} {$round < 3} {incr round} {
        eval $refresh
        set resized 0
        foreach inst [$block getInsts] {
            if {![regexp $pattern [$inst getName]]} continue
            set master [[$inst getMaster] getName]
            if {![dict exists $next $master]} continue
            set worst 0.0
            foreach iterm [[[$inst findITerm X] getNet] getITerms] {
                if {![$iterm isInputSignal]} continue
                set slew [get_property [get_pins [$iterm getName /]] slew_max]
                if {$slew ne "" && $slew > $worst} { set worst $slew }
            }
            if {$worst > $limit} {
                $inst swapMaster [$db findMaster [dict get $next $master]]
                incr resized
            }
        }
        puts "clock: $resized clock buffers sized up in round $round"
        if {!$resized} break
    }
}
