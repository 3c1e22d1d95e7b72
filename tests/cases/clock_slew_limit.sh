#!/bin/bash
# Constraints with a clock-path slew limit

# Copy the constraints into the folder given, and limit the slew on every clock path in the functional mode
out=$1
mkdir -p $out
cp constraints/*.sdc $out/
printf '\n# Clock-path slew limit for the check'"'"'s failure case\nset_max_transition 0.2 -clock_path [all_clocks]\n' >> $out/func.sdc
echo "clock_slew_limit: wrote $out/func.sdc with a clock-path limit of 0.2 ns"
