# Helmsman parasitics with the metal fill

source flow/setup.tcl

# FILL_RC_DEF names the final layout, FILL_RC_SHAPES the fill rectangles (empty for none), FILL_RC_OUT the folder
set out $::env(FILL_RC_OUT)
file mkdir $out
read_views
read_def $::env(FILL_RC_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Add the fill to VSS as stripes
# The extraction takes supply shapes as grounded neighbours. Fill that floats couples a wire to its neighbours in
# series through the fill, which is less than to ground, so grounded fill bounds the real fill's load from above.
if {$::env(FILL_RC_SHAPES) ne ""} {
    set wire [odb::dbSWire_create [$block findNet VSS] ROUTED]
    set channel [open $::env(FILL_RC_SHAPES)]
    set count 0
    while {[gets $channel line] >= 0} {
        lassign $line name left bottom right top
        if {![info exists layers($name)]} {
            set layers($name) [$tech findLayer $name]
            if {$layers($name) eq "NULL" || $layers($name) eq ""} { error "fill_rc: no layer $name" }
        }
        odb::dbSBox_create $wire $layers($name) $left $bottom $right $top STRIPE
        incr count
    }
    close $channel
    if {$count == 0} { error "fill_rc: no fill rectangles in $::env(FILL_RC_SHAPES)" }
    puts "fill_rc: $count fill rectangles added to VSS"
} else {
    puts "fill_rc: no fill"
}

# Extract at nominal and write each corner's copy with its capacitance scale
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
write_spef $out/helmsman_chip.spef
set channel [open $out/helmsman_chip.spef]
set text [read $channel]
close $channel
set unit [string first "*C_UNIT 1 PF" $text]
if {$unit < 0} { error "fill_rc: no '*C_UNIT 1 PF' line in $out/helmsman_chip.spef" }
dict for {corner scale} $capacitance_scale {
    set channel [open $out/helmsman_chip.$corner.spef w]
    puts -nonewline $channel [string replace $text $unit [expr {$unit + 11}] "*C_UNIT $scale PF"]
    close $channel
}
puts "fill_rc: wrote $out/helmsman_chip.spef and its copies at [dict keys $capacitance_scale]"
