# Helmsman slack with and without the metal fill

source flow/setup.tcl
source scripts/handoff/corner.tcl

# FILL_RC_CORNER and FILL_RC_MODE pick the corner and the mode, FILL_RC_SPEF the parasitics, FILL_RC_SDC the
# mode's flat constraints; one corner and one mode a session, as sign-off reads them
set corner $::env(FILL_RC_CORNER)
set mode $::env(FILL_RC_MODE)
read_corner_liberty $corner
read_views
read_def $::env(FILL_RC_DEF)
read_spef $::env(FILL_RC_SPEF)
read_sdc $::env(FILL_RC_SDC)

# Report the worst setup and hold slack and their endpoints
foreach {check kind} {setup max hold min} {
    set paths [find_timing_paths -path_delay $kind -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} { error "fill_rc: no $check path in $mode at $corner" }
    set path [lindex $paths 0]
    puts [format "fill_rc: %s %s %s %.4f %s" $mode $corner $check [expr {[$path slack] * 1e9}] \
              [get_full_name [$path pin]]]
}
