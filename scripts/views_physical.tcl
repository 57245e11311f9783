# Moquegua-MCT physical views

foreach name {VIEWS_ODB VIEW VIEWS_CORNERS VIEWS_BLOCKED_LAYERS VIEWS_SUPPLY_LAYERS RCX_RULES} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "$name is not set (make views sets it)"
  }
}
set view $::env(VIEW)
set blocked_layers $::env(VIEWS_BLOCKED_LAYERS)
set supply_layers $::env(VIEWS_SUPPLY_LAYERS)

# Read the database
puts "Reading $::env(VIEWS_ODB)"
read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set design [$block getName]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]

# Microns, with as many decimals as the database unit has
proc um {value} {
  set digits [expr {int(ceil(log10($::dbu)))}]
  set text [format %.${digits}f [expr {$value / double($::dbu)}]]
  if {$digits > 0} {
    set text [string trimright [string trimright $text 0] .]
  }
  return $text
}

proc layer_named {name} {
  set layer [$::tech findLayer $name]
  if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
    error "$name is not a routing layer of the kit"
  }
  return $layer
}

proc overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  set dx [expr {min($ax2, $bx2) - max($ax1, $bx1)}]
  set dy [expr {min($ay2, $by2) - max($ay1, $by1)}]
  if {$dx <= 0 || $dy <= 0} {
    return 0
  }
  return [expr {wide($dx) * $dy}]
}

# Die edge that a pin box lies on, or none
proc edge_of {box} {
  lassign $box x1 y1 x2 y2
  lassign $::die_box left bottom right top
  set edges {}
  if {$y1 == $bottom} { lappend edges south }
  if {$y2 == $top} { lappend edges north }
  if {$x1 == $left} { lappend edges west }
  if {$x2 == $right} { lappend edges east }
  if {[llength $edges] != 1} {
    return ""
  }
  return [lindex $edges 0]
}

# Rectangles of a box less a set of cutouts
# Vertical slabs between cutout edges are filled where no cutout crosses them, and neighbouring slabs
# with the same free spans are joined.
proc subtract {box cutouts} {
  lassign $box left bottom right top
  set xs [list $left $right]
  foreach cut $cutouts {
    lassign $cut x1 - x2 -
    lappend xs [expr {max($left, min($right, $x1))}] [expr {max($left, min($right, $x2))}]
  }
  set xs [lsort -integer -unique $xs]
  set rects {}
  set open {}
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set x1 [lindex $xs $i]
    set x2 [lindex $xs [expr {$i + 1}]]
    set taken {}
    foreach cut $cutouts {
      lassign $cut cx1 cy1 cx2 cy2
      if {$cx1 <= $x1 && $cx2 >= $x2} {
        lappend taken [list [expr {max($bottom, $cy1)}] [expr {min($top, $cy2)}]]
      }
    }
    set spans {}
    set y $bottom
    foreach span [lsort -integer -index 0 $taken] {
      lassign $span y1 y2
      if {$y1 > $y} {
        lappend spans [list $y $y1]
      }
      set y [expr {max($y, $y2)}]
    }
    if {$y < $top} {
      lappend spans [list $y $top]
    }
    set still {}
    foreach span $spans {
      if {[dict exists $open $span]} {
        dict set still $span [dict get $open $span]
      } else {
        dict set still $span $x1
      }
    }
    dict for {span start} $open {
      if {![dict exists $still $span]} {
        lappend rects [list $start [lindex $span 0] $x1 [lindex $span 1]]
      }
    }
    set open $still
  }
  dict for {span start} $open {
    lappend rects [list $start [lindex $span 0] $right [lindex $span 1]]
  }
  return $rects
}

# Collect the signal pins
set signal_pins {}
set pin_edges {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      set edge [edge_of $rect]
      if {$edge eq ""} {
        error "Pin [$bterm getName] has a shape on no single die edge ([lmap value $rect {um $value}] um)"
      }
      lappend boxes [list [[$box getTechLayer] getName] $rect $edge]
      dict set pin_edges [[$box getTechLayer] getName] $edge 1
    }
  }
  if {![llength $boxes]} {
    error "Pin [$bterm getName] is not placed"
  }
  dict set signal_pins [$bterm getName] [list [$bterm getIoType] $boxes]
}
puts "[dict size $signal_pins] signal pins"

# Give the supply straps pin shapes
# The grid makes pins of the top straps' ends at the die edges alone. In this session, and only for
# the abstract, those ends give way to pin shapes of whole straps on every supply layer.
set supply_shapes {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set bterm [$block findBTerm [$net getName]]
  if {$bterm eq "NULL"} {
    error "Supply net [$net getName] has no pin"
  }
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getWireShapeType] eq "STRIPE" && [[$box getTechLayer] getName] in $supply_layers} {
        lappend straps $box
      }
    }
  }
  foreach bpin [$bterm getBPins] {
    set inside 1
    foreach box [$bpin getBoxes] {
      set held 0
      foreach strap $straps {
        if {[$strap getTechLayer] eq [$box getTechLayer] && [$strap xMin] <= [$box xMin] && [$strap yMin] <= [$box yMin]
            && [$strap xMax] >= [$box xMax] && [$strap yMax] >= [$box yMax]} {
          set held 1
          break
        }
      }
      set inside [expr {$inside && $held}]
    }
    if {$inside} {
      odb::dbBPin_destroy $bpin
    }
  }
  foreach strap $straps {
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$strap getTechLayer] [$strap xMin] [$strap yMin] [$strap xMax] [$strap yMax]
    $bpin setPlacementStatus FIRM
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict lappend supply_shapes [$net getName] [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

# Count the straps
# The top supply layer feeds the block, so every supply net needs straps there. The others may have none.
set top_layer [lindex $supply_layers end]
dict for {net shapes} $supply_shapes {
  foreach layer $supply_layers {
    puts "$net: [llength [lsearch -all -index 0 $shapes $layer]] straps on $layer"
  }
  if {[lsearch -index 0 $shapes $top_layer] < 0} {
    error "$net has no strap on $top_layer, the top supply layer"
  }
}

# Lay out the obstructions
# Each blocked layer is covered over the whole die but for a strip along every edge that holds pins on
# that layer, as deep as the pins and the layer's spacing. Supply layers are covered but for their
# straps and the spacing around them, so that only the grid continues over the block.
set obstructions {}
foreach layer_name [concat $blocked_layers $supply_layers] {
  set layer [layer_named $layer_name]
  set spacing [$layer getSpacing]
  set cutouts {}
  if {[dict exists $pin_edges $layer_name]} {
    foreach edge [dict keys [dict get $pin_edges $layer_name]] {
      set depth 0
      dict for {name pin} $signal_pins {
        foreach shape [lindex $pin 1] {
          lassign $shape shape_layer rect shape_edge
          if {$shape_layer eq $layer_name && $shape_edge eq $edge} {
            lassign $rect x1 y1 x2 y2
            set depth [expr {max($depth, $edge in {south north} ? $y2 - $y1 : $x2 - $x1)}]
          }
        }
      }
      set depth [expr {$depth + $spacing}]
      lassign $die_box left bottom right top
      switch $edge {
        south { lappend cutouts [list $left $bottom $right [expr {$bottom + $depth}]] }
        north { lappend cutouts [list $left [expr {$top - $depth}] $right $top] }
        west  { lappend cutouts [list $left $bottom [expr {$left + $depth}] $top] }
        east  { lappend cutouts [list [expr {$right - $depth}] $bottom $right $top] }
      }
    }
  }
  dict for {net shapes} $supply_shapes {
    foreach shape $shapes {
      lassign $shape shape_layer x1 y1 x2 y2
      if {$shape_layer eq $layer_name} {
        lappend cutouts [list [expr {$x1 - $spacing}] [expr {$y1 - $spacing}] [expr {$x2 + $spacing}] [expr {$y2 + $spacing}]]
      }
    }
  }
  dict set obstructions $layer_name [subtract $die_box $cutouts]
}

# Write the abstract
# The writer covers every layer that holds a shape, implant layers too, with one rectangle of the
# die over the pins and straps. Its obstructions are replaced by those above, which leave them clear.
set lef_file $view.lef
write_abstract_lef -bloat_occupied_layers $lef_file.written
set stream [open $lef_file.written]
set lines [split [read $stream] "\n"]
close $stream
file delete $lef_file.written
set first [lsearch -exact $lines "  OBS"]
set macro_end [lsearch -exact $lines "END $design"]
if {$macro_end < 0} {
  error "The written abstract has no 'END $design' line"
}
if {$first >= 0} {
  set last [lsearch -exact -start $first $lines "  END"]
  if {$last < 0 || $last > $macro_end} {
    error "The written abstract's obstructions do not end before 'END $design'"
  }
} else {
  set first $macro_end
  set last [expr {$macro_end - 1}]
}
set text [list "  OBS"]
dict for {layer_name rects} $obstructions {
  lappend text "    LAYER $layer_name ;"
  foreach rect $rects {
    lappend text "      RECT [join [lmap value $rect {um $value}]] ;"
  }
}
lappend text "  END"
set lines [lreplace $lines $first $last {*}$text]
set stream [open $lef_file w]
puts -nonewline $stream [join $lines "\n"]
close $stream
puts "Wrote $lef_file"

# Check the abstract against the database
# The file is read back: its size, every pin with its direction, layer and shape, the supply straps,
# and obstructions that cover the core on every blocked layer and touch no pin.
set stream [open $lef_file]
set lef_pins {}
set lef_obstructions {}
set section ""
set size ""
while {[gets $stream line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  switch -glob -- $line {
    "  SIZE *" { set size [list [lindex $words 1] [lindex $words 3]] }
    "  PIN *" { set section pin; set pin [lindex $words 1]; dict set lef_pins $pin {direction "" shapes {}} }
    "  OBS" { set section obstructions }
    "    DIRECTION *" { dict set lef_pins $pin direction [lindex $words 1] }
    "*LAYER *" { set layer_name [lindex $words 1] }
    "*RECT *" {
      set rect [lmap value [lrange $words 1 4] {expr {round($value * $dbu)}}]
      if {$section eq "pin"} {
        dict with lef_pins $pin {
          lappend shapes [list $layer_name {*}$rect]
        }
      } elseif {$section eq "obstructions"} {
        dict lappend lef_obstructions $layer_name $rect
      } else {
        error "RECT outside a pin or the obstructions in $lef_file: $line"
      }
    }
  }
}
close $stream
set faults {}
if {[llength $size] != 2 || [lmap value $size {expr {round($value * $dbu)}}] ne [list [$die dx] [$die dy]]} {
  lappend faults "size $size against the die's [um [$die dx]] x [um [$die dy]] um"
}
dict for {name pin} $signal_pins {
  lassign $pin direction boxes
  if {![dict exists $lef_pins $name]} {
    lappend faults "pin $name missing"
    continue
  }
  if {[dict get $lef_pins $name direction] ne $direction} {
    lappend faults "pin $name is [dict get $lef_pins $name direction], not $direction"
  }
  set wanted [lsort [lmap box $boxes {list [lindex $box 0] {*}[lindex $box 1]}]]
  if {[lsort [dict get $lef_pins $name shapes]] ne $wanted} {
    lappend faults "pin $name has shapes [dict get $lef_pins $name shapes], not $wanted"
  }
}
dict for {net shapes} $supply_shapes {
  if {![dict exists $lef_pins $net]} {
    lappend faults "supply pin $net missing"
  } elseif {[lsort [dict get $lef_pins $net shapes]] ne [lsort $shapes]} {
    lappend faults "supply pin $net has [llength [dict get $lef_pins $net shapes]] shapes, not the grid's [llength $shapes]"
  }
}
if {[dict size $lef_pins] != [dict size $signal_pins] + [dict size $supply_shapes]} {
  lappend faults "[dict size $lef_pins] pins, not [expr {[dict size $signal_pins] + [dict size $supply_shapes]}]"
}
set core_area [expr {wide([$core dx]) * [$core dy]}]
foreach layer_name $blocked_layers {
  set covered 0
  if {[dict exists $lef_obstructions $layer_name]} {
    foreach rect [dict get $lef_obstructions $layer_name] {
      incr covered [overlap $rect $core_box]
    }
  }
  if {$covered != $core_area} {
    lappend faults "obstructions on $layer_name cover [format %.1f [expr {100.0 * $covered / $core_area}]]% of the core"
  }
}
foreach layer_name [dict keys $lef_obstructions] {
  if {$layer_name ni [concat $blocked_layers $supply_layers]} {
    lappend faults "obstructions on $layer_name, which is neither blocked nor a supply layer"
  }
}
dict for {name pin} $lef_pins {
  foreach shape [dict get $pin shapes] {
    set layer_name [lindex $shape 0]
    if {![dict exists $lef_obstructions $layer_name]} {
      continue
    }
    foreach rect [dict get $lef_obstructions $layer_name] {
      if {[overlap $rect [lrange $shape 1 4]] > 0} {
        lappend faults "an obstruction on $layer_name covers pin $name"
        break
      }
    }
  }
}
if {[llength $faults]} {
  foreach fault [lrange $faults 0 19] {
    puts "FAIL  $fault"
  }
  file rename -force $lef_file $lef_file.failed
  error "[llength $faults] faults in the abstract, kept as $lef_file.failed"
}
set strap_layers [lsort -unique [lmap shape [concat {*}[dict values $supply_shapes]] {lindex $shape 0}]]
puts "Abstract checked: [dict size $signal_pins] signal pins on the die edges, supply straps on $strap_layers, the core obstructed on $blocked_layers"

# Write the netlists
# The simulation netlist leaves out the cells that have no function: fill, decap and taps.
set physical_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* [$master getType]]} {
      lappend physical_masters [$master getName]
    }
  }
}
set physical_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $physical_masters} {
    incr physical_count
  }
}
write_verilog -remove_cells $physical_masters $view.v
write_verilog -include_pwr_gnd ${view}_physical.v
puts "Wrote $view.v without $physical_count fill, decap and tap cells, and ${view}_physical.v with them and the supplies"

# Extract the parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set corners $::env(VIEWS_CORNERS)
set spef_file ${view}_[lindex $corners 0].spef
write_spef $spef_file
if {![file exists $spef_file]} {
  error "No parasitics were written: the database holds no routed wires"
}
set stream [open $spef_file]
set nets 0
while {[gets $stream line] >= 0} {
  if {[string match {\*D_NET *} $line]} {
    incr nets
  }
}
close $stream
if {$nets == 0} {
  error "$spef_file holds no net"
}
foreach corner [lrange $corners 1 end] {
  file delete ${view}_$corner.spef
  file link -hard ${view}_$corner.spef $spef_file
}
puts "Wrote the parasitics of $nets nets to $spef_file, linked for [lrange $corners 1 end]"
