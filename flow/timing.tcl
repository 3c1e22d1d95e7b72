# Helmsman timing of a saved stage, one mode a session

source flow/setup.tcl
set stage $::env(FLOW_STAGE)
set mode $::env(FLOW_MODE)
load_stage $stage
set ::clock_tree_built [expr {$stage ni {floorplan pdn place}}]
read_mode $mode
if {$::clock_tree_built} { set_propagated_clock [all_clocks] }
estimate_parasitics -placement

# Report the slow corner for setup and both corners for hold
file mkdir $build/timing
set report $build/timing/${stage}_$mode.rpt
report_checks -corner slow -path_delay max -group_path_count 12 -format end -digits 3 > $report
report_checks -corner fast -path_delay min -group_path_count 12 -format end -digits 3 >> $report
report_checks -corner slow -path_delay max -group_path_count 1 -format full_clock_expanded -fields {fanout cap slew} -digits 3 >> $report
report_checks -corner fast -path_delay min -group_path_count 1 -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
set wns [sta::worst_slack -max -corner slow]
set tns [sta::total_negative_slack -max -corner slow]
set hold [sta::worst_slack -min -corner fast]
puts [format "timing: %s %s wns %.3f ns tns %.3f ns hold %.3f ns" $stage $mode $wns $tns $hold]
set out [open $build/timing/${stage}_$mode.txt w]
puts $out [format "%s %s wns %.3f tns %.3f hold %.3f" $stage $mode $wns $tns $hold]
close $out
