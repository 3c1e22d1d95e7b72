# Helmsman release 2.0 layout setup

source flow/setup.tcl
source flow/r2/parasitics.tcl

# Read timing views, slow and fast corners, as sign-off reads them
# Sign-off times the standard cells and two of the SRAMs with the flow platform's Liberty, an earlier revision of
# the kit's, whose delays differ by up to 0.18 ns on a path; release 2.0's repairs are sized on the same views.
proc read_timing_views {} {
    global kit macro_masters
    set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
    define_corners slow fast
    read_liberty -corner slow $platform/sg13g2_stdcell_slow_1p08V_125C.lib
    read_liberty -corner fast $platform/sg13g2_stdcell_fast_1p32V_m40C.lib
    read_liberty -corner slow $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
    read_liberty -corner fast $kit/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
    foreach macro $macro_masters {
        foreach {corner supply} {slow 1p08V_125C fast 1p32V_m55C} {
            set view $platform/${macro}_${corner}_$supply.lib
            if {![file exists $view]} { set view $kit/sg13g2_sram/lib/${macro}_${corner}_$supply.lib }
            read_liberty -corner $corner $view
        }
    }
}

# Open a saved stage with the wire values fitted to sign-off's extraction
proc load_stage_r2 {stage} {
    load_stage $stage
    set_wire_values_r2
}

# Ask more hold margin into the macros
# The flow's wires are fitted to sign-off's, so the macros' clock pins get 0.03 ns of hold uncertainty over the
# constraints' 0.05 ns, where release 1.0 asked 0.1 ns over them on heavier wires.
proc set_macro_hold_margin_r2 {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[string match *CLK [[$iterm getMTerm] getName]]} { lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]] }
        }
    }
    set_clock_uncertainty -hold 0.08 $pins
    puts "flow: hold uncertainty 0.08 ns on [llength $pins] macro clock pins"
}

# Hold cells of the repairs, which no later repair may take out
proc hold_cells {} {
    lmap inst [[ord::get_db_block] getInsts] { expr {[regexp {^(hold|scan_in_delay)} [$inst getName]] ? [$inst getName] : [continue]} }
}
