# Helmsman release 2.0 clock distribution

source flow/r2/setup.tcl
source flow/scan.tcl
source flow/clock_balance.tcl
source flow/r2/clock.tcl
source flow/r2/scan_order.tcl
load_stage_r2 place
read_mode func
set_thread_count $::env(FLOW_THREADS)
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_low [um [$core xMin]]
set core_high [um [$core xMax]]

# Distribution settings
# Repeaters of the trunks are buf_16 at most 350 um apart on doubled Metal4 and Metal5 wire, about the spacing
# at which the wire's own delay at the slow corner equals the repeater's. Bisection to 32 taps leaves about 100
# clock pins to each tap's own tree, which then needs two levels of leaves of at most eight pins.
set repeater_step 350.0
set trunk_master sg13g2_buf_16
set tap_master sg13g2_buf_8
set bisection_depth 5
create_ndr -name clock_trunk -width {Metal4:Metal5 *2} -spacing {Metal4:Metal5 *2}
set trunk_nets {}

# Floorplan points
set keepout_corner [list [expr {$core_low + $keepout_side + 10.0}] [expr {$core_low + 10.0}]]
set macros [lsort -real -index 1 [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? [list $inst [um [[$inst getBBox] yMin]]] : [continue]}
}]]
set column_west [tcl::mathfunc::min {*}[lmap item $macros { um [[[lindex $item 0] getBBox] xMin] }]]
set column_south [lindex $macros 0 1]
set channels {}
for {set index 1} {$index < [llength $macros]} {incr index} {
    set below [um [[[lindex $macros [expr {$index - 1}] 0] getBBox] yMax]]
    set above [lindex $macros $index 1]
    if {$above - $below > 50.0} { lappend channels [expr {($above + $below) / 2.0}] }
}
puts [format "cts: column west edge %.0f, south edge %.0f, channels at %s" $column_west $column_south [lmap y $channels { format %.0f $y }]]

# Split clock gates across macro channels
# A channel opens only to the west, so a clock net between two channels runs out round the macros' west ends and
# back in. A gate whose registers lie in more than one channel, or in a channel and outside the column, keeps the
# region with most of them and gets a copy for each other region, placed among that region's registers. Outside
# the column, registers over 500 um apart are split into quadrants of the core, and a quadrant with fewer than
# eight stays with the largest.
set core_middle [expr {($core_low + $core_high) / 2.0}]
proc sink_region {x y} {
    global column_west macros core_middle
    if {$x >= $column_west} {
        for {set index 1} {$index < [llength $macros]} {incr index} {
            set below [um [[[lindex $macros [expr {$index - 1}] 0] getBBox] yMax]]
            set above [lindex $macros $index 1]
            if {$above - $below > 50.0 && $y > $below && $y < $above} { return channel_$index }
        }
    }
    return open
}
set split 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set gated [[$inst findITerm GCLK] getNet]
    set regions {}
    foreach iterm [$gated getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [pin_point $iterm] x y
        dict lappend regions [sink_region $x $y] $iterm
    }
    if {[dict exists $regions open]} {
        set points [lmap iterm [dict get $regions open] { pin_point $iterm }]
        set xs [lmap point $points { lindex $point 0 }]
        set ys [lmap point $points { lindex $point 1 }]
        set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {$span > 500.0} {
            foreach iterm [dict get $regions open] {
                lassign [pin_point $iterm] x y
                dict lappend regions open_[expr {$x < $core_middle}][expr {$y < $core_middle}] $iterm
            }
            dict unset regions open
            set largest [lindex [lsort -integer -decreasing -stride 2 -index 1 [dict map {region loads} [dict filter $regions key open_*] { llength $loads }]] 0]
            dict for {region loads} [dict filter $regions key open_*] {
                if {$region ne $largest && [llength $loads] < 8} {
                    dict lappend regions $largest {*}$loads
                    dict unset regions $region
                }
            }
        }
    }
    if {[dict size $regions] < 2} continue
    set kept [lindex [lsort -integer -decreasing -stride 2 -index 1 [dict map {region loads} $regions { llength $loads }]] 0]
    dict for {region loads} $regions {
        if {$region eq $kept} continue
        copy_gate $inst $loads $region
        incr split
    }
}
puts "cts: $split clock gate copies across channels"


# Root buffer
# The pad's edge slows with its load, so the pad drives one buf_8 at the keep-out's corner and nothing else:
# about 360 um of wire round the keep-out and the buffer's 8 fF stay under 45 fF.
lassign [pad_net clk_core p2c] unused pad_net
set test_pins {u_sample_clock_mux.u_cell/A1 u_spi_clock_mux.u_cell/A1}
set core_sinks [clock_sinks $pad_net $test_pins]
set core_root [clock_buffer core_root sg13g2_buf_8 $keepout_corner $pad_net]
foreach iterm $core_sinks {
    $iterm disconnect
    $iterm connect $core_root
}

# Core distribution
# The clock pins are bisected to 32 taps, each at the centroid of its pins, and each node of the bisection stands
# midway between its two children, so that every tap is the same wire length and number of repeaters from the
# top node. A spine joins the root buffer to the top node.
set sinks [lmap iterm $core_sinks { list {*}[pin_point $iterm] $iterm }]
set bisection [bisect_sinks $sinks $bisection_depth]
set top_point [lindex $bisection 1]
set spine [clock_wire core_spine $core_root $keepout_corner $top_point $repeater_step $trunk_master trunk_nets]
set core_taps [lay_bisection $bisection core_tree $spine $repeater_step $trunk_master $tap_master trunk_nets]
puts [format "cts: top node at (%.0f, %.0f), %d taps, %d trunk nets" {*}$top_point [expr {[llength $core_taps] / 2}] [llength $trunk_nets]]

# Sample clock mux
# Under test the sample domain runs on clk_core through its mux, and its registers sit at the west pads (ADC
# capture) and at the east pads (DAC launch), so its path under test is the longest of the chip. The mux moves
# from the adc_clk pad to the keep-out's northeast corner, on the shortest way from the core's root buffer to the
# DAC pads, and adc_clk reaches it over a trunk of its own. The feed from the root is padded later if it comes
# early.
set sample_mux [$block findInst u_sample_clock_mux.u_cell]
set old_point [pin_point [$sample_mux findITerm A1]]
set mux_point [list [lindex $keepout_corner 0] [expr {$core_low + $keepout_side + 15.0}]]
$sample_mux setLocation {*}[lmap value $mux_point { dbu $value }]
$sample_mux setPlacementStatus PLACED
set adc_pin [$sample_mux findITerm A0]
set adc_net [$adc_pin getNet]
foreach iterm [$adc_net getITerms] {
    if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} { set adc_pad_point [pin_point $iterm] }
}
set adc_start [list [expr {$core_low + 10.0}] [lindex $old_point 1]]
set adc_trunk [clock_buffer adc_trunk_start $trunk_master $adc_start $adc_net]
lappend trunk_nets $adc_trunk
set adc_trunk [clock_wire adc_trunk_in $adc_trunk $adc_start [list [lindex $mux_point 0] [lindex $adc_start 1]] $repeater_step $trunk_master trunk_nets]
set adc_trunk [clock_wire adc_trunk $adc_trunk [list [lindex $mux_point 0] [lindex $adc_start 1]] $mux_point $repeater_step $trunk_master trunk_nets 0]
$adc_pin disconnect
$adc_pin connect $adc_trunk
set sample_feed [clock_wire sample_feed $core_root $keepout_corner $mux_point $repeater_step $trunk_master trunk_nets 0]
set pin [$sample_mux findITerm A1]
$pin disconnect
$pin connect $sample_feed

# Test feed of the SPI clock mux, from the trunk buffer nearest to it at most two levels down the bisection
# The SPI registers' own lean tree below the mux is as deep as a tap's, so a feed from the taps' level came 0.27 ns
# after the core registers and one from three levels down 0.17 ns; one from two levels down comes within 0.05 ns,
# and a feed that comes early is padded later.
set spi_mux [$block findInst u_spi_clock_mux.u_cell]
lassign [pin_point [$spi_mux findITerm A1]] mux_x mux_y
set nearest ""
foreach net $trunk_nets {
    if {[regexp {^core_tree([01]*)_} [$net getName] -> path] && [string length $path] > 2} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        lassign [pin_point $iterm] x y
        set distance [expr {abs($x - $mux_x) + abs($y - $mux_y)}]
        if {$nearest eq "" || $distance < $nearest} { set nearest $distance; set source $net }
    }
}
set spi_feed [clock_buffer spi_test_feed sg13g2_buf_4 [list $mux_x $mux_y] $source]
set pin [$spi_mux findITerm A1]
$pin disconnect
$pin connect $spi_feed
puts [format "cts: SPI test feed from %s, %.0f um away" [$source getName] $nearest]

# Sample clock trunk
# clk_sample has two leaf groups, the ADC capture at the west pads and the DAC launch at the east pads below the
# macro column. From the mux one branch runs back to the ADC registers and one straight across to the DAC pads.
set sample_root [[$sample_mux findITerm X] getNet]
set west_point [list [expr {[lindex $old_point 0] + 20.0}] [lindex $old_point 1]]
foreach iterm [[[$block findBTerm dac_clk] getNet] getITerms] {
    if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} { set dac_pad [$iterm getInst] }
}
set dac_box [$dac_pad getBBox]
set east_point [list [expr {$core_high - 200.0}] [um [expr {([$dac_box yMin] + [$dac_box yMax]) / 2}]]]
set dac_pins [lmap iterm [$sample_root getITerms] {
    set inst [$iterm getInst]
    expr {[$iterm isInputSignal] && ([string match sg13g2_IOPad* [[$inst getMaster] getName]] || [[$iterm getMTerm] getName] eq "S") ? $iterm : [continue]}
}]
set sample_sinks [lmap iterm [clock_sinks $sample_root] { expr {$iterm in $dac_pins ? [continue] : $iterm} }]
set west_branch [clock_wire sample_trunk_west $sample_root $mux_point $west_point $repeater_step $trunk_master trunk_nets 0]
set east_turn [list [lindex $mux_point 0] [lindex $east_point 1]]
set sample_trunk [clock_wire sample_trunk_up $sample_root $mux_point $east_turn $repeater_step $trunk_master trunk_nets]
set sample_trunk [clock_wire sample_trunk $sample_trunk $east_turn $east_point $repeater_step $trunk_master trunk_nets]
set west_tap [clock_buffer sample_tap_west $tap_master $west_point $west_branch]
set east_tap [clock_buffer sample_tap_east $tap_master $east_point $sample_trunk]

# Split the inverted sample clock, so that the ADC's falling-edge capture and the DAC's falling-edge launch each
# get an inverter of their own instead of one net across the die
set split_inverters {}
foreach iterm $sample_sinks {
    set inst [$iterm getInst]
    if {![string match sg13g2_inv_* [[$inst getMaster] getName]]} continue
    set inverted [[$inst findITerm Y] getNet]
    set copy [odb::dbInst_create $block [$inst getMaster] [$inst getName]_west]
    set copy_net [odb::dbNet_create $block [$inst getName]_west_clk]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect $west_tap
    [$copy findITerm Y] connect $copy_net
    $copy setLocation {*}[lmap value $west_point { dbu $value }]
    $copy setPlacementStatus PLACED
    set moved 0
    foreach load [$inverted getITerms] {
        if {![$load isInputSignal]} continue
        lassign [pin_point $load] lx ly
        if {abs($lx - [lindex $west_point 0]) < abs($lx - [lindex $east_point 0])} {
            $load disconnect
            $load connect $copy_net
            incr moved
        }
    }
    puts "cts: [$inst getName] split, $moved loads on the west copy"
    lappend split_inverters $inst
}
foreach iterm $sample_sinks {
    lassign [pin_point $iterm] x y
    $iterm disconnect
    if {abs($x - [lindex $west_point 0]) < abs($x - [lindex $east_point 0])} { $iterm connect $west_tap } else { $iterm connect $east_tap }
}
foreach inst $split_inverters {
    set pin [$inst findITerm A]
    if {[$pin getNet] ne $east_tap} { $pin disconnect; $pin connect $east_tap }
}

# Forwarded DAC clock
# dac_clk is clk_sample itself, and the DAC data leave through muxes that clk_sample selects. One buffer beside
# the DAC pads, fed from the end of the trunk ahead of the DAC registers' own tree, drives both the dac_clk pad
# and the mux selects, so that clock and data share all but their last cells.
set dac_point [list [expr {$core_high - 20.0}] [lindex $east_point 1]]
set dac_net [clock_buffer dac_clock sg13g2_buf_8 $dac_point $sample_trunk]
set dac_selects {}
foreach iterm $dac_pins {
    $iterm disconnect
    if {[[$iterm getMTerm] getName] eq "S"} { lappend dac_selects $iterm } else { $iterm connect $dac_net }
}

# Delay the DAC selects
# The shared trunk earns no credit where the clock is the data, and the dac_clk pad rises 0.4 ns slower than a
# data pad falls at the fast corner, so the selects wait behind two delay cells to hold the data past the pad's
# clock edge. Two buffers share the ten selects, within the kit's fanout limit.
set select_delay [clock_buffer dac_select_delay_0 sg13g2_dlygate4sd3_1 $dac_point $dac_net]
set select_delay [clock_buffer dac_select_delay_1 sg13g2_dlygate4sd3_1 $dac_point $select_delay]
set select_nets {}
set half [expr {([llength $dac_selects] + 1) / 2}]
foreach part {0 1} {
    set net [clock_buffer dac_select_$part sg13g2_buf_4 $dac_point $select_delay]
    foreach iterm [lrange $dac_selects [expr {$part * $half}] [expr {$part * $half + $half - 1}]] { $iterm connect $net }
    lappend select_nets $net
}

# Delay the DAC data behind the pad's clock
# Each half of a sample leaves its register on the edge at which the DAC takes the other half, and the dac_clk
# pad rises slower than a data pad falls, so each mux data input gets a delay cell to hold the data past the edge.
set data_delays {}
foreach iterm $dac_selects {
    set mux [$iterm getInst]
    foreach pin {A0 A1} {
        set input [$mux findITerm $pin]
        set source [$input getNet]
        regsub -all {[^A-Za-z0-9]+} [$mux getName]_$pin _ name
        set delay [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dlygate4sd3_1] ${name}_delay]
        set delayed [odb::dbNet_create $block ${name}_delayed]
        [$delay findITerm A] connect $source
        [$delay findITerm X] connect $delayed
        $input disconnect
        $input connect $delayed
        $delay setLocation {*}[$mux getLocation]
        $delay setPlacementStatus PLACED
        lappend data_delays [$delay getName]
    }
}
puts "cts: [llength $dac_selects] DAC selects and [llength $data_delays] DAC data delay cells"

# Legalize the distribution and give its nets the wide rule
connect_supplies
detailed_placement
foreach net $trunk_nets { assign_ndr -ndr clock_trunk -net [$net getName] }
set fixed_nets [concat [list [$core_root getName] [$spi_feed getName] [$dac_net getName] [$select_delay getName]] \
                    [lmap net $trunk_nets { $net getName }] [lmap net $select_nets { $net getName }] \
                    [[[[$block findInst dac_select_delay_0] findITerm X] getNet] getName]]
set_dont_touch $fixed_nets
set_dont_touch $data_delays

# Build the taps' trees
# The tree builder builds the trees behind the clock gates and inverters: they toggle only while their gates are
# open, and the builder balances each of them. Its leaves take at most eight pins, the kit's fanout limit, on
# buf_4, sized to a slew of about 0.2 ns at the slow corner, which keeps the typical corner near 0.14 ns. The free
# taps, which toggle every cycle, get lean trees instead (flow/r2/clock.tcl): the builder balanced each of them
# with inner buffers that took 3.6 mW in R26. Leaves span at most 150 um of wire and levels above them 400 um;
# a buf_2 leaf drives eight registers and 40 fF with an edge of 0.13 ns at the slow corner, and the levels above
# are buf_4 at least, since buf_2 there came 0.45 ns later in a trial. The sample domain's taps feed their far
# top nodes over repeaters.
set spi_root [[$spi_mux findITerm X] getNet]
set tree_roots [concat [lmap {point net} $core_taps { expr {[string match *_gates_*_clk [$net getName]] ? [continue] : $net} }] \
                    [list $west_tap $east_tap $spi_root]]
set gate_taps [lmap {point net} $core_taps { expr {[string match *_gates_*_clk [$net getName]] ? $net : [continue]} }]
set_wire_rc -clock -layer Metal4
set tree_options {-buf_list {sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_8 -sink_clustering_size 8
                  -sink_clustering_buffer sg13g2_buf_4 -max_sink_slew 0.25 -max_skew 0.1 -apply_ndr none}
clock_tree_synthesis -clk_nets [lmap net [nets_behind [concat $tree_roots $gate_taps]] { $net getName }] {*}$tree_options
set lean_settings {
    leaf_wire 150.0 inner_wire 400.0 sizes {40 sg13g2_buf_2 80 sg13g2_buf_4 160 sg13g2_buf_8 1e9 sg13g2_buf_16}
    inner_sizes {80 sg13g2_buf_4 160 sg13g2_buf_8 1e9 sg13g2_buf_16}
    inputs {sg13g2_buf_2 2.6 sg13g2_buf_4 3.7 sg13g2_buf_8 8.5 sg13g2_buf_16 17.0} sink 2.94 wire 0.16 region sink_region
}
set lean_cells 0
foreach net $tree_roots {
    dict set lean_settings feed_far [expr {$net in [list $west_tap $east_tap] ? 1 : 0}]
    incr lean_cells [lean_tree $net [$net getName] $lean_settings]
}
puts "cts: lean trees below [llength $tree_roots] taps, $lean_cells buffers"
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
unset_dont_touch $fixed_nets
set masters {}
foreach inst [$block getInsts] { if {[string match clkbuf_* [$inst getName]]} { dict incr masters [[$inst getMaster] getName] } }
puts "cts: tree builder cells $masters"

# Even out the taps and the clock gates on the placement's wires
set refresh {estimate_parasitics -placement}
set_wire_values_r2
# Size the taps, the gates' taps and the lean trees to 0.2 ns at their loads at the slow corner, which leaves room
# under the constraints' 0.3 ns for the routes
size_clock_buffers {(_tap|_tap_east|_tap_west|_gates_[0-9]+|_l[0-9]+_[0-9]+)$} 0.2 $refresh
estimate_parasitics -placement
set branches {}
foreach {point net} $core_taps {
    if {![string match *_gates_*_clk [$net getName]]} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { lappend branches [[$iterm getInst] getName]/A $net }
        }
        continue
    }
    foreach iterm [nets_below $net] {
        set inst [$iterm getInst]
        switch -glob [[$inst getMaster] getName] {
            sg13g2_slgcp_1 { lappend branches [$inst getName]/CLK [[$inst findITerm GCLK] getNet] }
            sg13g2_inv_*   { lappend branches [$inst getName]/A [[$inst findITerm Y] getNet] }
        }
    }
}
# Branches within 0.08 ns of the latest stay as they are, which leaves room in the skew target of 0.275 ns for
# the spread inside each branch.
even_branches $branches $refresh 0.08
even_out [list $west_point $west_tap $east_point $east_tap] $refresh
detailed_placement

# Meet the core registers with the test domains
# The sample and SPI feeds are padded where they come early. A test domain that comes late is reported, since
# the core's head is never padded to meet it.
foreach {mux feed_pin} {u_sample_clock_mux.u_cell u_sample_clock_mux.u_cell/A1 u_spi_clock_mux.u_cell u_spi_clock_mux.u_cell/A1} {
    estimate_parasitics -placement
    set lag [test_lag $mux $core_taps]
    set count [expr {max(0, int(round(-$lag / $pad_delay)))}]
    lassign [pin_point [[$block findInst $mux] findITerm A1]] x y
    pad_pin $feed_pin [list $x $y] $count
    puts [format "cts: %s lags the core registers by %.3f ns, %d pad buffers on its feed" $mux $lag $count]
}
detailed_placement
estimate_parasitics -placement
foreach mux {u_sample_clock_mux.u_cell u_spi_clock_mux.u_cell} { test_lag $mux $core_taps }

# Stitch the chains again in tree order
unstitch_scan_chains
stitch_in_tree_order
connect_supplies
detailed_placement

# Read the constraints again, now against the tree, and repair limits and setup in the functional mode
read_mode func
estimate_parasitics -placement
set_macro_hold_margin_r2
repair_design
repair_timing -setup -setup_margin 0.05 -skip_buffer_removal
detailed_placement
check_placement -verbose
connect_supplies
report_worst_slack -max
report_worst_slack -min

save_stage cts
