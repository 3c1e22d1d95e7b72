# Tie scan enable low on one scan flop in the middle of the netlist, so that its chain captures functional data
/^ *sg13g2_sdfrbpq_/ { flops++ }
flops == 1000 && !done && /\.SCE\(/ {
    sub(/\.SCE\([^)]*\)/, ".SCE(1'b0)")
    done = 1
}
{ print }
END { if (!done) { print "scan_enable_cut: no scan flop found" > "/dev/stderr"; exit 1 } }
