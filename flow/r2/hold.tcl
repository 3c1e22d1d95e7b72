# Helmsman release 2.0 hold repair by mode

source flow/r2/setup.tcl
set mode $::env(FLOW_MODE)
load_stage_r2 $::env(FLOW_FROM)
set_thread_count $::env(FLOW_THREADS)
set ::clock_tree_built 1
read_mode $mode
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set_macro_hold_margin_r2

# Win back functional setup without touching the hold cells
# The functional mode drops hold on the scan paths and crossings, so a hold cell that only shift or capture needs
# looks idle here: every hold cell stays as it is, and setup repair removes no buffer.
report_worst_slack -min
if {$mode eq "func"} {
    set_dont_touch [hold_cells]
    repair_timing -setup -setup_margin 0.05 -skip_buffer_removal
    unset_dont_touch [hold_cells]
}

# Repair limits on the scan enable tree, which the functional mode holds constant and leaves alone
if {$mode eq "shift"} { repair_design -slew_margin 20 -cap_margin 20 }

# Repair hold at both corners
# The wires are priced as sign-off prices them, so the margin covers only what routing moves.
repair_timing -hold -hold_margin 0.02

# Pad the scan inputs that the repair leaves short
# A chain that starts on a flop behind a clock gate needs the tree's latency of delay between its pad and its first
# flop. Delay cells go in front of the first flop's scan input until 0.3 ns of hold slack stand, since routing adds
# to the tree's latency and only paths from ports see it whole.
if {$mode eq "shift"} {
    set block [ord::get_db_block]
    foreach port [get_ports {scan_in[*]}] {
        foreach pad_pin [[[$block findBTerm [get_name $port]] getNet] getITerms] {
            set pad [$pad_pin getInst]
            if {![string match sg13g2_IOPad* [[$pad getMaster] getName]]} continue
            foreach load [[[$pad findITerm p2c] getNet] getITerms] {
                if {![$load isInputSignal]} continue
                set pin [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
                set added 0
                while {[get_property $pin slack_min] < 0.3 && $added < 20} {
                    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list $pin] \
                        -buffer_name scan_in_delay -net_name scan_in_delay
                    incr added
                }
                if {$added} { puts [format "hold: %d delay cells before %s, hold slack %.3f ns" $added [get_full_name $pin] [get_property $pin slack_min]] }
            }
        }
    }
}
detailed_placement
check_placement -verbose
connect_supplies
report_worst_slack -max
report_worst_slack -min
puts "hold: $mode, [llength [hold_cells]] hold cells"

save_stage hold
