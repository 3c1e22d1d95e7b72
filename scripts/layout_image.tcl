# Layout picture from a DEF

source flow/setup.tcl
read_views
read_def $::env(LAYOUT_DEF)

# Draw the whole die, or a window given as x1 y1 x2 y2 in um
set area {}
if {[info exists ::env(LAYOUT_AREA)]} { set area [list -area $::env(LAYOUT_AREA)] }
# Hide the supply wires unless asked for, so that the cells show
set options {}
if {![info exists ::env(LAYOUT_GRID)] || !$::env(LAYOUT_GRID)} {
    set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
}
set resolution [expr {[info exists ::env(LAYOUT_RESOLUTION)] ? $::env(LAYOUT_RESOLUTION) : 2.0}]
save_image -resolution $resolution {*}$area {*}$options $::env(LAYOUT_IMAGE)
puts "image: wrote $::env(LAYOUT_IMAGE)"
