# Helmsman hand-off parasitics

source flow/setup.tcl

# HANDOFF_DEF names the final layout, HANDOFF_OUT the folder of the views
set out $::env(HANDOFF_OUT)
file mkdir $out
puts "handoff: reading $::env(HANDOFF_DEF)"
read_views
read_def $::env(HANDOFF_DEF)

# Extract once at nominal, then give the slow and fast files their capacitance scale in C_UNIT
# This session runs in OpenROAD, whose extraction of the final layout equals the sign-off extraction. The router's
# own extraction of the same layout with the same rules reads about 5% more capacitance.
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
write_spef $out/helmsman_chip_typ.spef
set channel [open $out/helmsman_chip_typ.spef]
set text [read $channel]
close $channel

# Blank the write date, so that a rebuild from the same layout gives the same files
if {[regsub {\*DATE "[^"]*"} $text {*DATE ""} text] != 1} { error "handoff: no '*DATE' line in the extracted SPEF" }
set channel [open $out/helmsman_chip_typ.spef w]
puts -nonewline $channel $text
close $channel
set unit [string first "*C_UNIT 1 PF" $text]
if {$unit < 0} { error "handoff: no '*C_UNIT 1 PF' line in the extracted SPEF" }
dict for {corner scale} $capacitance_scale {
    set channel [open $out/helmsman_chip_$corner.spef w]
    puts -nonewline $channel [string replace $text $unit [expr {$unit + 11}] "*C_UNIT $scale PF"]
    close $channel
}
puts "handoff: wrote SPEF at typ, slow (C x [dict get $capacitance_scale slow]) and fast (C x [dict get $capacitance_scale fast])"
