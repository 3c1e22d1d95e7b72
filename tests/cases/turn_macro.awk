# Turn the top macro of the column upside down in a placed DEF
# The floorplan check must refuse the result.
/- u_core\.u_ring_ram0\.u_macro / && / N ;$/ {
    sub(/ N ;$/, " S ;")
    turned = 1
}
{ print }
END { if (!turned) { print "turn_macro: u_core.u_ring_ram0.u_macro not found" > "/dev/stderr"; exit 1 } }
