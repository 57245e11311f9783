# Moquegua-MCT placement blockages under the supply via stacks
#
# Each M9 strap drops a via stack to every M2 rail beneath it, so each strap has a column of
# pads, one every 0.54 um, on every layer from M3 to M7 (0.49 um wide once narrowed before
# detailed routing, flow/supply_vias.tcl). In runs 5 and 6 the detailed router left 50
# violations after iteration 5, all but one M3 spacing or short between a signal wire and
# VDD or VSS beside those pads: the cells placed under a column had their pins where the pads
# take the M3 tracks that reach them. A hard placement blockage as wide as the pad and one M3
# pitch on either side keeps cell pins out from under each column, over the whole core height
# (where a macro stands there are no rows, so the blockage changes nothing there).
# Sourced after pdngen (POST_PDN_TCL), so that the straps are read as pdngen drew them.

set stack_block [ord::get_db_block]
set stack_dbu [$stack_block getDefUnits]
set stack_core [$stack_block getCoreArea]
set stack_half_width [expr {round($::env(STACK_BLOCKAGE_WIDTH) / 2.0 * $stack_dbu)}]
set stack_strap_width [expr {round($::env(SUPPLY_STRAP_WIDTH) * $stack_dbu)}]

set stack_centres {}
foreach net_name {VDD VSS} {
  set net [$stack_block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      # the vertical straps: as wide as the strap setting, taller than wide
      if {[$box getDX] == $stack_strap_width && [$box getDY] > [$box getDX]} {
        lappend stack_centres [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
}
set stack_centres [lsort -integer -unique $stack_centres]
if {[llength $stack_centres] != 18} {
  utl::error FLW 410 "Expected 18 M9 straps, found [llength $stack_centres]."
}
set stack_site_width [[[lindex [$stack_block getRows] 0] getSite] getWidth]
set stack_taps_moved 0
foreach centre $stack_centres {
  set x0 [expr {max($centre - $stack_half_width, [$stack_core xMin])}]
  set x1 [expr {min($centre + $stack_half_width, [$stack_core xMax])}]
  odb::dbBlockage_create $stack_block $x0 [$stack_core yMin] $x1 [$stack_core yMax]

  # Move the tap cells that the blockage covers to the next sites on its left
  # A fixed cell on a blocked site fails the placement check.
  foreach inst [$stack_block getInsts] {
    if {![string match TAPCELL* [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] <= $x0 || [$box xMin] >= $x1} {
      continue
    }
    set sites [expr {int(ceil(([$box xMax] - $x0) / double($stack_site_width)))}]
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {[$box xMin] - $sites * $stack_site_width}] [$box yMin]
    $inst setPlacementStatus $status
    incr stack_taps_moved
  }
}
puts "Moved $stack_taps_moved tap cells out of the blockages"
puts [format "Placement blockages %.3f um wide under the %d via stack columns at x = %s um" \
  $::env(STACK_BLOCKAGE_WIDTH) [llength $stack_centres] \
  [join [lmap c $stack_centres {format %.3f [expr {$c / double($stack_dbu)}]}] {, }]]
