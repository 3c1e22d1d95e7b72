# Frame adjustment ECO on release 1.0's routed layout

source flow/setup.tcl
set out $::env(ECO1_BUILD)
load_stage fill
set_thread_count $::env(FLOW_THREADS)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc um {value} { global dbu; expr {$value / double($dbu)} }
source $out/nets.tcl

# Find the registers and nets of release 1.0 that the change reads or rewires
proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "eco1: no instance $name in release 1.0's layout" }
    return $inst
}
proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { error "eco1: [$inst getName]/$pin is not connected" }
    return $net
}
proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { error "eco1: no net $name in release 1.0's layout" }
    return $net
}
set registers u_core.u_spi.u_registers
set host_strobe [find_inst "$registers.frame_adj_req\$_DFF_PN0_"]
set filter_request [find_inst {u_core.u_filter.u_steer_offset.adjust_request$_DFF_PN0_}]
set time_request [find_inst {u_core.u_frontend.u_time_control.adjust_request$_DFFE_PN0P_}]
set time_acknowledge [find_inst {u_core.u_frontend.u_time_control.u_sync_adjust.q$_DFF_PN0_}]
set data_bit [find_inst "$registers.write_data_core\[11\]\$_DFF_PN0_"]
set irq [find_inst "$registers.irq\$_DFF_PN0_"]
set read_bit [find_inst "$registers.read_data\[11\]\$_DFFE_PN0P_"]
set enable_next [find_inst "$registers.irq_enable\[10\]\$_DFF_PN0_"]
set enable_previous [find_inst "$registers.irq_enable\[9\]\$_DFF_PN0_"]

# Check that the enable bits' scan neighbours still follow each other
if {[[$enable_next findITerm SCD] getNet] ne [pin_net $enable_previous Q]} {
    error "eco1: irq_enable\[9\] no longer feeds the scan input of irq_enable\[10\]"
}

# The host's write decode is the strobe register's next state, and frame_adj_pending is the OR of the time
# control's request and its synchronized acknowledge.
set net(write_frame_adj) [pin_net $host_strobe D]
set net(host_strobe) [pin_net $host_strobe Q]
set net(filter_request) [pin_net $filter_request Q]
set net(time_request) [pin_net $time_request Q]
set net(time_acknowledge) [pin_net $time_acknowledge Q]
set net(data_bit) [pin_net $data_bit Q]
set net(irq_next) [pin_net $irq D]
set net(read_next) [pin_net $read_bit D]
foreach role {write_status read_status read_irq_enable read_load} {
    set net($role) [find_net $eco_net($role)]
}
foreach role [lsort [array names net]] {
    puts [format "eco1: %-16s %s" $role [$net($role) getName]]
}

# Record every spare cell whose inputs are all still tied
proc tied {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} { return 0 }
        set tie 0
        foreach source [$net getITerms] {
            if {[$source isOutputSignal] && [string match sg13g2_tie* [[[$source getInst] getMaster] getName]]} { set tie 1 }
        }
        if {!$tie} { return 0 }
    }
    return 1
}
set spares {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_(\d+)$} [$inst getName] -> group index]} continue
    if {![tied $inst]} { error "eco1: spare [$inst getName] is not tied in release 1.0" }
    lappend spares $inst
    dict lappend group_cells $group $inst
}
puts "eco1: [llength $spares] tied spare cells in [dict size $group_cells] groups"

# Take the nearest free spare of a kind to a point
# Each group keeps its mux, at least one flop and at least one gate, so that every square still holds a usable
# group, and gives at most one flop. The routing step kept the spares from repair as dont_touch, which a spare
# loses once it is taken.
set taken {}
proc kind {inst} {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} { return flop }
    if {[string match sg13g2_mux* $master]} { return mux }
    return gate
}
proc left_in_group {group kind} {
    global group_cells taken
    set count 0
    foreach inst [dict get $group_cells $group] {
        if {[kind $inst] eq $kind && $inst ni $taken} { incr count }
    }
    return $count
}
proc take_spare {master x y purpose} {
    global spares taken
    set best ""
    foreach inst $spares {
        if {$inst in $taken || [[$inst getMaster] getName] ne $master} continue
        regexp {^spare_(\d+)_} [$inst getName] -> group
        set kind [kind $inst]
        if {$kind eq "mux" || [left_in_group $group $kind] < 2} continue
        if {$kind eq "flop" && [left_in_group $group flop] < [llength [lsearch -all [lmap cell [dict get $::group_cells $group] { kind $cell }] flop]]} continue
        lassign [$inst getLocation] cell_x cell_y
        set distance [expr {abs([um $cell_x] - $x) + abs([um $cell_y] - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $inst] }
    }
    if {$best eq ""} { error "eco1: no free $master for $purpose" }
    set inst [lindex $best 1]
    lappend taken $inst
    set ::purpose($inst) $purpose
    $inst setDoNotTouch 0
    lassign [$inst getLocation] cell_x cell_y
    puts [format "eco1: %-14s %-18s %-15s at %7.1f %7.1f, %5.0f um from its target" [$inst getName] $master $purpose \
              [um $cell_x] [um $cell_y] [lindex $best 0]]
    return $inst
}

# Point between the cells that a new cell joins
proc centre {args} {
    set x 0.0
    set y 0.0
    foreach inst $args {
        set box [$inst getBBox]
        set x [expr {$x + [um [$box xMin]] + [um [$box xMax]]}]
        set y [expr {$y + [um [$box yMin]] + [um [$box yMax]]}]
    }
    list [expr {$x / (2.0 * [llength $args])}] [expr {$y / (2.0 * [llength $args])}]
}
proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    error "eco1: net [$net getName] has no driver"
}

# Start the incremental route before any connection changes, with the flow's layer adjustments
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -start_incremental
set touched {}
proc touch {net} {
    global touched
    if {$net ni $touched} { lappend touched $net }
}

# Connect a spare's pins, from its tie cells to the given nets
proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        touch $old
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
}
proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    touch $net
    return $net
}

# Flag register on clk_core, and enable register on the IRQ_EN word clock beside the other enable bits
# Both registers take the core reset from their neighbours.
set flag [take_spare sg13g2_sdfrbpq_1 {*}[centre $host_strobe $time_request $filter_request] frame_adj_dropped]
set enable [take_spare sg13g2_sdfrbpq_1 {*}[centre $enable_next $enable_previous] irq_enable_11]
set net(flag) [new_net eco1_frame_adj_dropped]
set net(enable) [new_net eco1_irq_enable_11]
connect $flag Q $net(flag)
connect $flag RESET_B [pin_net $host_strobe RESET_B]
connect $enable Q $net(enable)
connect $enable D $net(data_bit)
connect $enable CLK [pin_net $enable_next CLK]
connect $enable RESET_B [pin_net $enable_next RESET_B]

# Buffer each register's output for its far loads
# The spare flops have the weakest drive and their loads lie up to 450 um away, which broke the 0.75 ns slew
# limit, so each register drives its near loads and the spare buffer of its own group drives the rest.
set flag_buffer [take_spare sg13g2_buf_4 {*}[centre $flag] frame_adj_dropped_far]
set enable_buffer [take_spare sg13g2_buf_4 {*}[centre $enable] irq_enable_11_far]
set net(flag_far) [new_net eco1_frame_adj_dropped_far]
set net(enable_far) [new_net eco1_irq_enable_11_far]
connect $flag_buffer A $net(flag)
connect $flag_buffer X $net(flag_far)
connect $enable_buffer A $net(enable)
connect $enable_buffer X $net(enable_far)

# Gate the filter's request once, at its source
# Every load of the filter's request but its scan neighbour moves to the gated net, so the time control and the
# filter's own record of the step see the same request.
set inverter [take_spare sg13g2_inv_4 {*}[centre $filter_request] filter_request_n]
set cut [take_spare sg13g2_nor2_2 {*}[centre $filter_request $host_strobe] filter_request_cut]
set net(filter_request_n) [new_net eco1_filter_adj_req_n]
set net(filter_request_gated) [new_net eco1_filter_adj_req_gated]
set moved {}
foreach iterm [$net(filter_request) getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "SCD"} continue
    lappend moved [list [$iterm getInst] [[$iterm getMTerm] getName]]
}
foreach load $moved {
    connect {*}$load $net(filter_request_gated)
}
puts "eco1: [llength $moved] loads of the filter's request moved to the gated net"
connect $inverter A $net(filter_request)
connect $inverter Y $net(filter_request_n)
connect $cut A $net(filter_request_n)
connect $cut B $net(write_frame_adj)
connect $cut Y $net(filter_request_gated)

# Set the flag on a refused host strobe, and clear it on a STATUS write of bit 11 unless it is set again
set refused [take_spare sg13g2_o21ai_1 {*}[centre $time_request $time_acknowledge $host_strobe $flag] refused_n]
set keep [take_spare sg13g2_nand2_2 {*}[centre $flag] keep_n]
set next [take_spare sg13g2_nand2_2 {*}[centre $flag $refused] flag_next]
set clear [take_spare sg13g2_nand2_2 {*}[centre [driver $net(write_status)] $data_bit $flag] clear_n]
foreach role {refused_n clear_n keep_n flag_next} {
    set net($role) [new_net eco1_$role]
}
connect $refused A1 $net(time_request)
connect $refused A2 $net(time_acknowledge)
connect $refused B1 $net(host_strobe)
connect $refused Y $net(refused_n)
connect $clear A $net(write_status)
connect $clear B $net(data_bit)
connect $clear Y $net(clear_n)
connect $keep A $net(flag)
connect $keep B $net(clear_n)
connect $keep Y $net(keep_n)
connect $next A $net(refused_n)
connect $next B $net(keep_n)
connect $next Y $net(flag_next)
connect $flag D $net(flag_next)

# Read bit 11 of STATUS and IRQ_EN
# A read of either address loads read_data with bit 11 low in release 1.0, so the new bit is ORed in while a read
# loads the register. Release 1.0's read path already ends close to the period, so its last two cells are taken
# beside the register first.
set status_bit [take_spare sg13g2_nand2_2 {*}[centre $read_bit [driver $net(read_status)]] status_bit_n]
set enable_bit [take_spare sg13g2_nand2_2 {*}[centre $read_bit [driver $net(read_irq_enable)]] enable_bit_n]
set either [take_spare sg13g2_nand2_2 {*}[centre $read_bit] bit_11]
set read_term [take_spare sg13g2_a21oi_1 {*}[centre $read_bit] read_next_n]
set read_inverter [take_spare sg13g2_inv_4 {*}[centre $read_bit] read_next]
foreach role {status_bit_n enable_bit_n bit_11 read_next_n} {
    set net($role) [new_net eco1_$role]
}
set net(read_next_new) [new_net eco1_read_next]
connect $status_bit A $net(read_status)
connect $status_bit B $net(flag_far)
connect $status_bit Y $net(status_bit_n)
connect $enable_bit A $net(read_irq_enable)
connect $enable_bit B $net(enable_far)
connect $enable_bit Y $net(enable_bit_n)
connect $either A $net(status_bit_n)
connect $either B $net(enable_bit_n)
connect $either Y $net(bit_11)
connect $read_term A1 $net(read_load)
connect $read_term A2 $net(bit_11)
connect $read_term B1 $net(read_next)
connect $read_term Y $net(read_next_n)
connect $read_inverter A $net(read_next_n)
connect $read_inverter Y $net(read_next_new)
connect $read_bit D $net(read_next_new)

# Add the enabled flag to the interrupt
set irq_term [take_spare sg13g2_a21oi_1 {*}[centre $irq] irq_next_n]
set irq_inverter [take_spare sg13g2_inv_4 {*}[centre $irq] irq_next]
set net(irq_next_n) [new_net eco1_irq_next_n]
set net(irq_next_new) [new_net eco1_irq_next]
connect $irq_term A1 $net(flag_far)
connect $irq_term A2 $net(enable_far)
connect $irq_term B1 $net(irq_next)
connect $irq_term Y $net(irq_next_n)
connect $irq_inverter A $net(irq_next_n)
connect $irq_inverter Y $net(irq_next_new)
connect $irq D $net(irq_next_new)

# Stitch each register into a scan chain of 2,582 flops, clocked from its scan neighbour's leaf net
# The enable register goes between irq_enable[9] and irq_enable[10] in chain 3. The flag register goes before the
# nearest chain 1 or chain 2 flop on an ungated clk_core leaf with room for one more sink, which lies far enough
# away to take the buffered output.
proc chain_of {} {
    set chains {}
    set chain ""
    set list [open doc/handoff/scan_chains.txt]
    foreach line [split [read $list] "\n"] {
        if {[regexp {^chain (\d+) .* length (\d+)} $line -> chain length]} { dict set chains $chain length $length }
        if {[regexp {^flop \d+ (\S+)} $line -> name]} { dict set chains $chain member $name 1 }
    }
    close $list
    return $chains
}
set chains [chain_of]
proc stitch {inst before output} {
    set old [[$before findITerm SCD] getNet]
    connect $inst SCD $old
    connect $inst SCE [pin_net $before SCE]
    connect $before SCD $output
    puts "eco1: [$inst getName] stitched ahead of [$before getName]"
}
foreach chain {1 2 3} {
    if {[dict get $chains $chain length] != 2582} { error "eco1: chain $chain holds [dict get $chains $chain length] flops, not 2,582" }
}
proc plain_name {inst} { string map {\\ ""} [$inst getName] }
if {![dict exists $chains 3 member [plain_name $enable_next]]} { error "eco1: irq_enable\[10\] is not in chain 3" }
if {[llength [[pin_net $enable_next CLK] getITerms]] > 8} { error "eco1: the IRQ_EN clock leaf of irq_enable\[10\] has no room for a ninth sink" }
stitch $enable $enable_next $net(enable)
lassign [$flag getLocation] flag_x flag_y
set best ""
foreach chain {1 2} {
    foreach name [dict keys [dict get $chains $chain member]] {
        set inst [find_inst $name]
        set clock [pin_net $inst CLK]
        if {![string match clknet_leaf_*_core_tap_*_clk [$clock getName]] || [llength [$clock getITerms]] > 8} continue
        lassign [$inst getLocation] x y
        set distance [expr {abs([um $x] - [um $flag_x]) + abs([um $y] - [um $flag_y])}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $inst $chain] }
    }
}
if {$best eq ""} { error "eco1: no scan neighbour for the flag register" }
lassign $best distance flag_next_in_chain flag_chain
connect $flag CLK [pin_net $flag_next_in_chain CLK]
stitch $flag $flag_next_in_chain $net(flag_far)
puts [format "eco1: flag register in chain %d, %.0f um from its scan neighbour" $flag_chain $distance]

# Route the touched nets again
# Tie nets whose cells are all taken are left with their tie cell alone.
foreach touched_net $touched {
    set wire [$touched_net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco1: [llength $touched] nets to route again, [llength $taken] spare cells used"
global_route -end_incremental
detailed_route -output_drc $out/drc.rpt -verbose 1
check_antennas -report_file $out/antenna.rpt
connect_supplies

# Write the spare cells used, with their new roles
set record [open $out/spares_used.txt w]
puts $record "# Spare cells that the frame adjustment ECO uses, written by flow/eco1.tcl"
puts $record "# Each line gives the cell, its master, the signal that it now makes and its pins' nets."
foreach inst $taken {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set pin_net [$iterm getNet]
        lappend pins "[[$iterm getMTerm] getName]=[expr {$pin_net eq "NULL" ? "-" : [$pin_net getName]}]"
    }
    puts $record "[$inst getName] [[$inst getMaster] getName] $purpose($inst) [join $pins { }]"
}
close $record

# Extract the routed wires for the checks and the timing report
extract_corners $out

# Save the layout
write_db $out/helmsman_chip.odb
write_def $out/helmsman_chip.def
write_verilog $out/helmsman_chip.v
puts "eco1: wrote $out/helmsman_chip.odb"
