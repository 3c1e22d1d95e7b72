# Helmsman release 2.0 parasitics of the filled layout

source flow/r2/setup.tcl
load_stage_r2 fill
extract_corners_r2 $build/final
