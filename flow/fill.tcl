# Helmsman metal fill

source flow/setup.tcl
load_stage eco
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]

# Write the fill rules for this run
# The platform's rules keep 1.2 um between fill shapes and 1.0 um to drawn metal, which leaves Metal2 to Metal4
# under the kit's 25% in 800 um windows across the routed logic. On those three layers this run keeps the kit's
# own spacings with a little margin (0.6 um between fills, MFil.b; 0.45 um to metal, over MFil.c's 0.42 um) and
# adds 2 x 2 um shapes for the gaps where a 2 x 5 um shape does not fit. Metal1 and Metal5 keep the platform's
# rules, since Metal5 goes over the kit's 60% ceiling with the denser fill.
set platform_rules [open $::env(FLOW_HOME)/platforms/ihp-sg13g2/fill.json]
set rules [read $platform_rules]
close $platform_rules
set changes 0
foreach layer {Metal2 Metal3 Metal4} {
    set first [string first "\"$layer\"" $rules]
    set last [string first "\}" $rules [string first "non-opc" $rules $first]]
    if {$first < 0 || $last < 0} { error "fill: no $layer entry in the platform's fill rules" }
    set entry [string range $rules $first $last]
    incr changes [regsub {("space_to_fill": +)1\.2} $entry {\10.6} entry]
    incr changes [regsub {("space_to_non_fill": +)1\.0} $entry {\10.45} entry]
    incr changes [regsub {("width": +\[)([0-9.]+)\]} $entry {\1\2, 2.0]} entry]
    incr changes [regsub {("height": +\[)([0-9.]+)\]} $entry {\1\2, 2.0]} entry]
    set rules [string replace $rules $first $last $entry]
}
if {$changes != 12} { error "fill: $changes changes to the platform's fill rules, expected 12" }
file mkdir $build/fill
set rules_file $build/fill/fill_rules.json
set out [open $rules_file w]
puts -nonewline $out $rules
close $out

# Fill every routing and top metal to the density rules, over the whole die
# Fill keeps the rules' distance from every drawn shape and stays out of the obstructions.
density_fill -rules $rules_file \
    -area [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]

# Take the fill below TopMetal1 out of the keep-out, which stays clear for what is placed there at assembly
set core [$block getCoreArea]
set keepout_end [expr {round($keepout_side * $dbu)}]
set fills 0
set cleared 0
foreach fill [$block getFills] {
    set box [$fill getRect]
    set inside [expr {[$box xMin] < [$core xMin] + $keepout_end && [$box xMax] > [$core xMin] &&
                      [$box yMin] < [$core yMin] + $keepout_end && [$box yMax] > [$core yMin]}]
    if {$inside && [[$fill getTechLayer] getName] in $blocked_layers} {
        odb::dbFill_destroy $fill
        incr cleared
    } else {
        incr fills
    }
}
puts "fill: $fills fill shapes, $cleared taken out of the keep-out"

save_stage fill
