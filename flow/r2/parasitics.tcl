# Helmsman wire values and extraction, release 2.0

# Set wire values fitted to the sign-off extraction, maximum RC at the slow corner and minimum at the fast one
# The values are fitted on release 1.1's final layout to sign-off's nominal extraction of each routed net. Layers
# and vias price global routes and the router's clock trunks, and the signal and clock values price placements.
# Sign-off scales capacitance alone by corner, so these values take the same capacitance_scale as set_wire_values.
proc set_wire_values_r2 {} {
    global capacitance_scale

    # Layer values per um
    # Capacitance is the least-squares fit of each net's capacitance to its global-route length on each layer,
    # scaled to keep the total of 661.5 pF. The kit flow's values read Metal2 to Metal4 5% to 16% heavier and
    # Metal5 40% lighter. Resistance is the extraction's 0.44 ohm/um on Metal2 to Metal5, where the kit flow's
    # values read 1.4 to 5.8 times that. The global routes hold 586,000 cuts against the detailed routes' 505,000,
    # so a cut is priced at 17.2 ohm, which keeps sign-off's total resistance (the extraction has 20 ohm a cut and
    # the kit flow 2 ohm). Metal1 carries no routes (signal layers Metal2 to Metal5) and keeps the kit flow's values.
    set nominal {
        Metal1 8.54576e-03 1e-10
        Metal2 4.40e-04 1.616e-04
        Metal3 4.40e-04 1.583e-04
        Metal4 4.40e-04 1.502e-04
        Metal5 4.40e-04 1.417e-04
    }
    set cut 1.72e-02

    # Placement values per um of Steiner length
    # Fitted on the 59,316 signal and 763 clock nets that the placement estimate prices: sign-off's capacitance
    # and resistance over their Steiner length, after the one cut that the router adds at each pin. Clock nets keep
    # the tree's double spacing and read 23% less per um than signal nets.
    set signal {2.070e-03 1.716e-04}
    set clock {1.373e-03 1.319e-04}

    dict for {corner scale} $capacitance_scale {
        foreach {layer resistance capacitance} $nominal {
            set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
        }
        foreach via {Via1 Via2 Via3 Via4} {
            set_layer_rc -corner $corner -via $via -resistance $cut
        }
        set_wire_rc -corner $corner -signal -resistance [lindex $signal 0] -capacitance [expr {[lindex $signal 1] * $scale}]
        set_wire_rc -corner $corner -clock -resistance [lindex $clock 0] -capacitance [expr {[lindex $clock 1] * $scale}]
    }
}

# Extract the routed wires with sign-off's own extraction and read them at each corner
# On the same routed nets the router's extraction reads 4.6% more capacitance than sign-off's, 16% more on nets
# under 2 fF, and puts 60% more of it in couplings. It also extracts pin shapes, so the pads' board-side nets, which
# sign-off leaves without parasitics, get 1.64 pF each. No option or older version of the router's extraction,
# scaled to sign-off's total, came within 0.05 ns of sign-off's setup slack. The layout therefore goes to OpenROAD
# as a DEF and is extracted there as sign-off does it, with the same rules, model 0 and the LEF's cut resistances,
# which gives sign-off's file exactly. Each corner reads a copy with its capacitance scale.
proc extract_corners_r2 {folder} {
    global capacitance_scale
    set work $folder/extraction
    file mkdir $work
    write_def $work/helmsman_chip.def

    # Run the extraction in OpenROAD
    # The DEF and the script stay apart from the stage's own files, so that a failed run leaves no stage output.
    set channel [open $work/extract.tcl w]
    puts $channel "source flow/setup.tcl"
    puts $channel "read_views"
    puts $channel "read_def $work/helmsman_chip.def"
    puts $channel "define_process_corner -ext_model_index 0 X"
    puts $channel "extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules"
    puts $channel "write_spef $work/helmsman_chip.spef"
    close $channel
    set tool [expr {[info exists ::env(VIEW_TOOL)] ? $::env(VIEW_TOOL) : "openroad"}]
    file delete $work/helmsman_chip.spef
    if {[catch { exec $tool -exit -no_splash $work/extract.tcl >& $work/extract.log }] || ![file exists $work/helmsman_chip.spef]} {
        error "flow: extraction of $work/helmsman_chip.def failed, see $work/extract.log"
    }

    # Blank the date and write the nominal file and each corner's copy
    set channel [open $work/helmsman_chip.spef]
    set text [read $channel]
    close $channel
    regsub {\*DATE "[^"]*"} $text {*DATE ""} text
    set unit [string first "*C_UNIT 1 PF" $text]
    if {$unit < 0} { error "flow: no '*C_UNIT 1 PF' line in $work/helmsman_chip.spef" }
    set channel [open $folder/helmsman_chip.spef w]
    puts -nonewline $channel $text
    close $channel
    dict for {corner scale} $capacitance_scale {
        set channel [open $folder/helmsman_chip.$corner.spef w]
        puts -nonewline $channel [string replace $text $unit [expr {$unit + 11}] "*C_UNIT $scale PF"]
        close $channel
        read_spef -corner $corner $folder/helmsman_chip.$corner.spef
    }
    puts "flow: wires extracted as sign-off does, read at [dict keys $capacitance_scale]"
}
