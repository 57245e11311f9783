# Moquegua-MCT bus layers over the macro field

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]

# Find the macro field and its macro columns
set field_bottom {}
set field_top {}
set spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
    continue
  }
  set box [$inst getBBox]
  set field_bottom [expr {$field_bottom eq "" ? [$box yMin] : min($field_bottom, [$box yMin])}]
  set field_top [expr {$field_top eq "" ? [$box yMax] : max($field_top, [$box yMax])}]
  lappend spans [list [$box xMin] [$box xMax]]
}
if {$field_bottom eq ""} {
  utl::error FLW 520 "No return buffer macro is placed."
}

# Close M3 in the die margins beside the field
# The outer macros are flush with the core, and bus bits of slices 0 and 7 climbed the 2 um
# between core and die edge on M3 alone (125 nets and 7,420 um of M3 in run 7). No cell stands
# in the margin, and the west edge's pins beside the field are on M6.
foreach margin [list [list [$die xMin] [$core xMin]] [list [$core xMax] [$die xMax]]] {
  lassign $margin low high
  set region [list [expr {$low / double($dbu)}] [expr {$field_bottom / double($dbu)}] \
    [expr {$high / double($dbu)}] [expr {$field_top / double($dbu)}]]
  create_obstruction -region $region -layer M3
  puts [format "M3 obstruction x %.3f to %.3f um, y %.3f to %.3f um" \
    [lindex $region 0] [lindex $region 2] [lindex $region 1] [lindex $region 3]]
}

# Find the pin channels between the macro columns
set channels {}
set edge {}
foreach span [lsort -integer -index 0 -unique $spans] {
  lassign $span low high
  if {$edge ne "" && $low > $edge} {
    lappend channels [list $edge $low]
  }
  set edge [expr {$edge eq "" ? $high : max($edge, $high)}]
}
if {[llength $channels] != 3} {
  utl::error FLW 521 "Expected 3 pin channels in the macro field, found [llength $channels]."
}

# Find the M9 supply straps
set straps {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9" && [$box getDY] > [$box getDX]} {
        lappend straps [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
}

# Take most of M3 in the pin channels from the global router
# The router has no layer range for a signal net, so a bit whose pins face a channel would
# otherwise cross the field on the channel's M3, where the pair logic needs the tracks. Its
# region adjustment turns a GCell without M3 capacity at a region's edge into a huge capacity
# (M3 read a reduction of -1912% with whole channels), so each channel is cut into regions that
# stop 0.6 um short of the macros and 1.2 um short of each strap's centre, where the supply
# stacks leave no M3 track.
set macro_gap [expr {round(0.6 * $dbu)}]
set strap_gap [expr {round(1.2 * $dbu)}]
set y0 [expr {($field_bottom + $macro_gap) / double($dbu)}]
set y1 [expr {($field_top - $macro_gap) / double($dbu)}]
set adjusted 0
foreach channel $channels {
  lassign $channel low high
  set cuts [list [expr {$low + $macro_gap}]]
  foreach centre [lsort -integer -unique $straps] {
    if {$centre > $low && $centre < $high} {
      lappend cuts [expr {$centre - $strap_gap}] [expr {$centre + $strap_gap}]
    }
  }
  lappend cuts [expr {$high - $macro_gap}]
  foreach {x0 x1} [lsort -integer $cuts] {
    if {$x1 - $x0 < 1.5 * $dbu} {
      continue
    }
    set_global_routing_region_adjustment [list [expr {$x0 / double($dbu)}] $y0 [expr {$x1 / double($dbu)}] $y1] \
      -layer M3 -adjustment 0.8
    incr adjusted
  }
}
puts "M3 reduced by 80% in $adjusted parts of the pin channels"
