#!/usr/bin/env perl
# Pads as plain wires for eqcheck
use strict;
use warnings;

local $/;
my $text = <>;

sub pin {
    my ($body, $name) = @_;
    return $body =~ /\.$name\s*\(\s*((?:\\\S+\s)|[^()\s]+(?:\[[^\]]*\])?)?\s*\)/ ? ($1 // '') : '';
}

# Turn each signal pad into an assign in its direction, and drop supply pads, fillers, bond pads and the scan
# output pads. The pads are buffers by their Liberty, but eqcheck takes them as boxes, which would stop the
# constant on scan_en at its pad.
$text =~ s{^[ \t]*(sg13g2_IOPad\w+|bondpad_70x70|sg13g2_Filler\d+|sg13g2_Corner)\s+(\\\S+\s|\S+)\s*\((.*?)\);[ \t]*\n}{
    my ($master, $name, $body) = ($1, $2, $3);
    my $line = '';
    if ($name !~ /pad_scan_out/) {
        if ($master eq 'sg13g2_IOPadIn') {
            my ($pad, $core) = (pin($body, 'pad'), pin($body, 'p2c'));
            $line = "  assign $core = $pad;\n" if $pad ne '' && $core ne '';
        } elsif ($master =~ /^sg13g2_IOPad(Tri)?Out/) {
            my ($pad, $core) = (pin($body, 'pad'), pin($body, 'c2p'));
            $line = "  assign $pad = $core;\n" if $pad ne '' && $core ne '';
        }
    }
    $line;
}gmse;

print $text;
