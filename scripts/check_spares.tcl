# Helmsman spare groups and decap share

source flow/setup.tcl

# CHECK_DEF names the layout, SPARE_PATTERN the spare cells' instance names
set pattern [expr {[info exists ::env(SPARE_PATTERN)] ? $::env(SPARE_PATTERN) : "spare*"}]
set tile_side 200.0
set least_share 0.015
set least_decap 0.5
# A group's cells lie within this gap of each other, so that legalized neighbours stay one group
set group_gap 15.0
# A tile needs a group when at least a tenth of it is free of macros and the keep-out
set least_free 0.1
set failed 0

set verdicts {}
proc verdict {name ok text} {
    global failed verdicts
    if {!$ok} { incr failed }
    set line "[expr {$ok ? "PASS" : "FAIL"}] $name: $text"
    puts $line
    lappend verdicts $line
}

puts "check_spares: reading $::env(CHECK_DEF)"
read_views
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc um {value} { global dbu; expr {$value / double($dbu)} }

# A spare is tied when every input comes from a tie cell
proc tied {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return 0 }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} { return [string match sg13g2_tie* [[[$other getInst] getMaster] getName]] }
    }
    return 0
}
proc all_tied {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && ![tied $iterm]} { return 0 }
    }
    return 1
}

# Sort the instances: filler cells apart, spares by name, their tie cells counted with no spare
# After a metal change (SPARE_USED=1) a spare with an input that is no longer tied serves the design: it is
# neither counted nor grouped as a spare.
set used_allowed [expr {[info exists ::env(SPARE_USED)] && $::env(SPARE_USED)}]
set instances 0
set spares {}
set used {}
set spare_cells 0
set decap_area 0.0
set fill_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[string match sg13g2_decap_* $name]} {
        set decap_area [expr {$decap_area + $area}]
    } elseif {[string match sg13g2_fill_* $name]} {
        set fill_area [expr {$fill_area + $area}]
    } elseif {![string match sg13g2_Filler* $name]} {
        incr instances
        if {[string match $pattern [$inst getName]]} {
            if {$used_allowed && ![string match sg13g2_tie* $name] && ![all_tied $inst]} {
                lappend used [$inst getName]
                continue
            }
            lappend spares $inst
            if {![string match sg13g2_tie* $name]} { incr spare_cells }
        }
    }
}
puts [format "check_spares: %d instances besides filler cells, %d match %s" $instances [llength $spares] $pattern]
if {$used_allowed} {
    puts "check_spares: [llength $used] spare cells in use, left out: [lsort -dictionary $used]"
}

# Share of spare cells, tie cells left out
set share [expr {$instances ? double($spare_cells) / $instances : 0.0}]
verdict spare_share [expr {$share >= $least_share}] [format "%d spare cells besides tie cells, %.2f%% of %d instances (at least %.1f%%)" \
    $spare_cells [expr {100.0 * $share}] $instances [expr {100.0 * $least_share}]]

# Group the spares: union the cells whose boxes lie within the gap
set gap [expr {round($group_gap * $dbu)}]
set parent [dict create]
proc find {item} {
    upvar parent parent
    while {[dict get $parent $item] ne $item} { set item [dict get $parent $item] }
    return $item
}
set buckets [dict create]
foreach inst $spares {
    dict set parent $inst $inst
    set box [$inst getBBox]
    set key "[expr {[$box xMin] / $gap}],[expr {[$box yMin] / $gap}]"
    dict lappend buckets $key $inst
}
foreach inst $spares {
    set box [$inst getBBox]
    set column [expr {[$box xMin] / $gap}]
    set row [expr {[$box yMin] / $gap}]
    foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
            set key "[expr {$column + $dx}],[expr {$row + $dy}]"
            if {![dict exists $buckets $key]} continue
            foreach other [dict get $buckets $key] {
                set near [$other getBBox]
                if {[$near xMin] - [$box xMax] > $gap || [$box xMin] - [$near xMax] > $gap} continue
                if {[$near yMin] - [$box yMax] > $gap || [$box yMin] - [$near yMax] > $gap} continue
                set a [find $inst]
                set b [find $other]
                if {$a ne $b} { dict set parent $a $b }
            }
        }
    }
}

# Join the cells that share a tie cell too, since legalizing can push a cell of a group past the gap
# A tie net with more loads than the kit's fanout limit of 8 is shared between groups, and joins nothing.
foreach inst $spares {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set loads [lmap load [[$iterm getNet] getITerms] { expr {[$load isInputSignal] ? [$load getInst] : [continue]} }]
        if {[llength $loads] > 8} continue
        foreach load $loads {
            if {![dict exists $parent $load]} continue
            set a [find $inst]
            set b [find $load]
            if {$a ne $b} { dict set parent $a $b }
        }
    }
}
set groups [dict create]
foreach inst $spares { dict lappend groups [find $inst] $inst }
puts "check_spares: [dict size $groups] spare groups"

# Check each group: a flop, a mux and another gate, every input tied to a tie cell
set incomplete {}
set untied {}
set centres {}
set listing {}
foreach {root members} $groups {
    set flops 0
    set muxes 0
    set gates 0
    set x 0.0
    set y 0.0
    foreach inst $members {
        set name [[$inst getMaster] getName]
        switch -glob $name {
            sg13g2_*df* - sg13g2_dl* { incr flops }
            sg13g2_mux* { incr muxes }
            sg13g2_tie* - sg13g2_antenna* {}
            default { incr gates }
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && ![tied $iterm]} { lappend untied "[$inst getName]/[[$iterm getMTerm] getName]" }
        }
        lassign [$inst getLocation] left bottom
        set x [expr {$x + [um $left]}]
        set y [expr {$y + [um $bottom]}]
    }
    if {!$flops || !$muxes || !$gates} {
        lappend incomplete "[$root getName] ($flops flops, $muxes muxes, $gates gates)"
    }
    lappend centres [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]

    # Note the group's cells and tie nets for the report
    set cells [lsort [lmap inst $members { [$inst getMaster] getName }]]
    set ties {}
    foreach inst $members {
        if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend ties [[$iterm getNet] getName] }
        }
    }
    set ties [lsort -dictionary $ties]
    set first [lindex [lsort -dictionary [lmap inst $members { $inst getName }]] 0]
    lappend listing [list $first [expr {$x / [llength $members]}] [expr {$y / [llength $members]}] $cells $ties]
}
verdict spare_groups [expr {[dict size $groups] > 0 && ![llength $incomplete]}] [expr {[llength $incomplete] ? \
    "[llength $incomplete] groups lack a flop, a mux or a gate: [lrange $incomplete 0 4]" : \
    [dict size $groups] ? "[dict size $groups] groups, each with a flop, a mux and gates" : "no spare groups"}]
verdict spare_tied [expr {[llength $spares] > 0 && ![llength $untied]}] [expr {[llength $untied] ? \
    "[llength $untied] spare inputs not tied off: [lrange $untied 0 4]" : \
    [llength $spares] ? "every spare input is tied off" : "no spare cells"}]

# Cover the core in squares; each with room outside the macros and the keep-out must hold a group
set core [$block getCoreArea]
set core_x [um [$core xMin]]
set core_y [um [$core yMin]]
set core_x2 [um [$core xMax]]
set core_y2 [um [$core yMax]]
set blocked [list [list $core_x $core_y [expr {$core_x + $keepout_side}] [expr {$core_y + $keepout_side}]]]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend blocked [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
}
proc overlap {a1 a2 b1 b2} { expr {max(0.0, min($a2, $b2) - max($a1, $b1))} }
set needed 0
set empty {}
for {set x $core_x} {$x < $core_x2 - 1.0} {set x [expr {$x + $tile_side}]} {
    for {set y $core_y} {$y < $core_y2 - 1.0} {set y [expr {$y + $tile_side}]} {
        set x2 [expr {min($x + $tile_side, $core_x2)}]
        set y2 [expr {min($y + $tile_side, $core_y2)}]
        set free [expr {($x2 - $x) * ($y2 - $y)}]
        foreach box $blocked {
            lassign $box bx1 by1 bx2 by2
            set free [expr {$free - [overlap $x $x2 $bx1 $bx2] * [overlap $y $y2 $by1 $by2]}]
        }
        if {$free < $least_free * $tile_side * $tile_side} continue
        incr needed
        set held 0
        foreach {cx cy} $centres {
            if {$cx >= $x && $cx < $x2 && $cy >= $y && $cy < $y2} { set held 1; break }
        }
        if {!$held} { lappend empty [format "(%.0f, %.0f)" $x $y] }
    }
}
verdict spare_coverage [expr {![llength $empty]}] [expr {[llength $empty] ? \
    "[llength $empty] of $needed squares of 200 um hold no spare group, at [lrange $empty 0 9][expr {[llength $empty] > 10 ? " and more" : ""}]" : \
    "each of $needed squares of 200 um with free room holds a spare group"}]

# Decap share of the filler area
set filler [expr {$decap_area + $fill_area}]
set decap_share [expr {$filler > 0 ? $decap_area / $filler : 0.0}]
verdict decap_share [expr {$filler > 0 && $decap_share >= $least_decap}] [expr {$filler > 0 ? \
    [format "decap %.0f um2 of %.0f um2 filler area, %.1f%% (at least %.0f%%)" $decap_area $filler [expr {100 * $decap_share}] [expr {100 * $least_decap}]] : \
    "no decap or fill cells: the layout is not filled"}]

# Write the report of every group when asked: the verdicts, each kind of group and each group's place and ties
if {[info exists ::env(SPARE_REPORT)]} {
    set listing [lsort -dictionary -index 0 $listing]
    set kinds {}
    foreach item $listing {
        set cells [lindex $item 3]
        if {[lsearch -exact $kinds $cells] < 0} { lappend kinds $cells }
    }
    set lines [list "# Spare cells and decap of helmsman_chip, written by scripts/check_spares.tcl" \
        "# Layout: [expr {[info exists ::env(SPARE_LAYOUT_ID)] ? $::env(SPARE_LAYOUT_ID) : $::env(CHECK_DEF)}]" \
        "# Each group is named by the first of its cells. Its centre is the mean of its cells' origins in um, its" \
        "# kind lists its cells, and ties names its tie nets." {*}$verdicts]
    if {$used_allowed} {
        lappend lines "used [llength $used]: [join [lsort -dictionary $used] { }]"
    }
    set letter 0
    foreach cells $kinds {
        set counts [dict create]
        foreach cell $cells { dict incr counts $cell }
        lappend lines "kind [format %c [expr {65 + $letter}]]: [join [lmap {cell count} $counts { string cat $count " " $cell }] {, }]"
        incr letter
    }
    foreach item $listing {
        lassign $item first x y cells ties
        lappend lines [format "group %-14s %8.1f %8.1f  kind %c  ties %s" $first $x $y [expr {65 + [lsearch -exact $kinds $cells]}] [join $ties " "]]
    }
    set channel [open $::env(SPARE_REPORT) w]
    puts $channel [join $lines "\n"]
    close $channel
    puts "check_spares: wrote $::env(SPARE_REPORT)"
}

if {$failed} {
    puts "check_spares: $failed failed"
    exit 1
}
puts "check_spares: passed"
