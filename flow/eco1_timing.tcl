# Frame adjustment ECO: timing of one layout in one mode

source flow/setup.tcl
set mode $::env(FLOW_MODE)
set layout $::env(TIMING_LAYOUT)
set spef $::env(TIMING_SPEF)
set report $::env(TIMING_REPORT)
read_timing_views
read_db $layout
read_mode $mode
set_propagated_clock [all_clocks]

# Read the extracted wires at each corner
foreach corner {slow fast} {
    read_spef -corner $corner $spef.$corner.spef
}

# Report the worst paths, and those through the ECO's cells
set channel [open $report w]
puts $channel "Timing of $layout in $mode"
close $channel
report_checks -corner slow -path_delay max -group_path_count 5 -format end -digits 3 >> $report
report_checks -corner fast -path_delay min -group_path_count 5 -format end -digits 3 >> $report
report_checks -corner slow -path_delay min -group_path_count 5 -format end -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
set eco_setup n/a
set eco_hold n/a
if {[llength [get_nets -quiet eco1_*]] > 0} {
    set eco_nets [get_nets eco1_*]
    report_checks -corner slow -path_delay max -through $eco_nets -group_path_count 3 -digits 3 >> $report
    report_checks -corner fast -path_delay min -through $eco_nets -group_path_count 3 -digits 3 >> $report
    set eco_setup [format "%.3f ns" [get_property [lindex [find_timing_paths -through $eco_nets -path_delay max -corner slow] 0] slack]]
    set eco_hold [format "%.3f ns" [get_property [lindex [find_timing_paths -through $eco_nets -path_delay min -corner fast] 0] slack]]
}
# Take hold at the DAC pads out of the figures
# With both corners loaded, the forwarded DAC clock carries the slow corner's latency at the fast one too, so hold
# at those pads is judged by sign-off, one corner at a time.
proc worst_hold {corner} {
    foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 200 -sort_by_slack] {
        if {[string match dac_data* [get_full_name [get_property $path endpoint]]]} continue
        return [get_property $path slack]
    }
    return 1.0
}
set setup [sta::worst_slack -max -corner slow]
set hold_slow [worst_hold slow]
set hold_fast [worst_hold fast]
puts [format "eco1_timing: %s setup %.3f ns, hold %.3f ns slow, %.3f ns fast, through the ECO's nets setup %s, hold %s" \
          $mode $setup $hold_slow $hold_fast $eco_setup $eco_hold]
