# Placed layout with the keep-out one row short

# CASE_DEF is a placed layout, CASE_OUTPUT the DEF to write
source flow/setup.tcl
read_views
read_def $::env(CASE_DEF)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set step [expr {round($row_height * $dbu)}]

# Shrink the blockages at the core corner by one row on their north and east edges
set edge ""
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] != [$core xMin] || [$box yMin] != [$core yMin]} continue
    set layer [$box getTechLayer]
    set edge [expr {[$box xMax] - $step}]
    set top [expr {[$box yMax] - $step}]
    odb::dbObstruction_destroy $obstruction
    odb::dbObstruction_create $block $layer [$core xMin] [$core yMin] $edge $top
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] != [$core xMin] || [$box yMin] != [$core yMin]} continue
    set old_edge [$box xMax]
    set top [expr {[$box yMax] - $step}]
    odb::dbBlockage_destroy $blockage
    odb::dbBlockage_create $block [$core xMin] [$core yMin] [expr {$old_edge - $step}] $top
}
if {$edge eq ""} { error "keepout_shrink: no routing blockage at the core corner" }

# Start the rows beside the keep-out at its new edge
set moved 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] != $edge + $step} continue
    set site [$row getSite]
    set name [$row getName]
    set orient [$row getOrient]
    set y [$box yMin]
    set sites [expr {([$box xMax] - $edge) / [$site getWidth]}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site $edge $y $orient HORIZONTAL $sites [$site getWidth]
    incr moved
}
write_def $::env(CASE_OUTPUT)
puts [format "keepout_shrink: wrote %s with the keep-out at %.2f um and %d rows started at its edge" $::env(CASE_OUTPUT) \
          [expr {($edge - [$core xMin]) / double($dbu)}] $moved]
