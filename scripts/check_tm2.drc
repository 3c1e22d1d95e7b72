# TopMetal2 spacing beside wide lines

# The kit's TM2.bR: TopMetal2 lines that run side by side for over 50 um keep 5 um apart where one of them is wider
# than 5 um. Power rings and straps count too.
source($input, $topcell)
report("TopMetal2 spacing beside wide lines", $report)
deep

space = 5.0
width = 5.0
run = 50.0

top_metal2 = polygons(134, 0)
puts "check_tm2: #{top_metal2.count} TopMetal2 shapes"

# Keep the parts of lines wider than 5 um: a line exactly 5 um wide vanishes when shrunk by half of it
wide = top_metal2.sized(-(width / 2).um).sized((width / 2).um)
puts "check_tm2: #{wide.count} shapes wider than #{width} um"

# Find spaces under 5 um across a run of over 50 um, and keep those beside a wide part
# A two-layer separation from the wide parts to all TopMetal2 skips lines that the wide parts overlap, so the space
# is measured on TopMetal2 alone and then held to the wide parts.
close = top_metal2.space(space.um, projection, projection_limits(run.um + 1.dbu, nil)).interacting(wide)
close.output("TM2.bR", "TopMetal2 under #{space} um from a line wider than #{width} um over more than #{run} um")

count = close.count
if count > 0
  puts "FAIL check_tm2: #{count} places where TopMetal2 lines are closer than #{space} um, see #{$report}"
  shown = 0
  close.data.each do |pair|
    puts "check_tm2: at #{pair.bbox.to_dtype(source.layout.dbu)} um" if shown < 20
    shown += 1
  end
  exit 1
else
  puts "PASS check_tm2: every TopMetal2 line beside a wide one keeps #{space} um"
end
