# Moquegua-MCT macro placement

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_width [expr {$core_right - $core_left}]

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDefUnits])}]
}

# Find the macros by master and hierarchy
# Yosys may flatten the names with dots, slashes or escapes, so only the indices are read from them.
set data_macros {}
set tag_macros {}
set context_macros {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [string map {\\ ""} [$inst getName]]
  if {$master eq "fakeram_256x64" && [regexp {u_return_buffer\W+g_half\W*(\d+)\W+g_slice\W*(\d+)\W+u_sram} $name -> half slice]} {
    dict set data_macros $half,$slice $inst
  } elseif {$master eq "fakeram_256x64" && [regexp {u_return_buffer\W+g_half\W*(\d+)\W+u_tag_sram} $name -> half]} {
    dict set tag_macros $half $inst
  } elseif {$master eq "fakeregfile_128x64" && [regexp {u_context_table\W+g_bank\W*(\d+)\W+u_regfile} $name -> bank]} {
    dict set context_macros $bank $inst
  } elseif {[[$inst getMaster] isBlock]} {
    utl::error FLW 201 "Macro $name ($master) has no place in the floorplan."
  }
}
puts "Found [dict size $data_macros] data, [dict size $tag_macros] tag and [dict size $context_macros] context table macros"
if {[dict size $data_macros] != 16 || [dict size $tag_macros] != 2 || [dict size $context_macros] != 2} {
  utl::error FLW 202 "Expected 16 data, 2 tag and 2 context table macros."
}

# Size the pair columns
# Three columns of facing pairs fill the core width, and each pin channel takes what the macros leave.
set sample [dict get $tag_macros 0]
set macro_width [um [[$sample getMaster] getWidth]]
set macro_height [um [[$sample getMaster] getHeight]]
set column_pitch [expr {$core_width / 3.0}]
set channel_width [expr {$column_pitch - 2 * $macro_width}]
set field_bottom $::env(MACRO_FIELD_BOTTOM)
set corridor $::env(MACRO_ROW_CORRIDOR)
set row_pitch [expr {$macro_height + $corridor}]
puts [format "Pair column pitch %.3f um, pin channel %.3f um, row pitch %.3f um" $column_pitch $channel_width $row_pitch]
if {$channel_width < 8.0} {
  utl::error FLW 203 "The core is too narrow for three pair columns."
}

# Keep macro edges on the manufacturing grid and their M4 pins on track
proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}
set pin_track 0.048

# Share the sizes with place_pair
# The flow sources this file inside a procedure, so its variables are not global.
foreach name {core_left core_right column_pitch macro_width channel_width field_bottom row_pitch pin_track} {
  set ::pair_$name [set $name]
}

proc place_pair {half0 half1 column row} {
  foreach name {core_left core_right column_pitch macro_width channel_width field_bottom row_pitch pin_track} {
    upvar #0 ::pair_$name $name
  }
  set x0 [expr {$core_left + $column * $column_pitch}]
  set x1 [expr {$x0 + $macro_width + $channel_width}]
  if {$column == 2} {
    set x1 [expr {$core_right - $macro_width}]
  }
  set y [snap [expr {$field_bottom + $row * $row_pitch}] $pin_track]
  place_macro -macro_name [$half0 getName] -location [list [format %.3f $x0] [format %.3f $y]] -orientation MY
  place_macro -macro_name [$half1 getName] -location [list [format %.3f $x1] [format %.3f $y]] -orientation R0
  puts [format "  column %d row %d: %s MY at %.3f, %s R0 at %.3f, y %.3f" $column $row \
    [$half0 getName] $x0 [$half1 getName] $x1 $y]
}

# Place the return buffer pairs
# Column 0 holds slices 0 to 2, the centre column slices 3 and 4 under the tag pair, column 2 slices 5 to 7.
puts "Placing return buffer pairs"
set pair_slots {0 {0 0} 1 {0 1} 2 {0 2} 3 {1 0} 4 {1 1} 5 {2 0} 6 {2 1} 7 {2 2}}
dict for {slice slot} $pair_slots {
  place_pair [dict get $data_macros 0,$slice] [dict get $data_macros 1,$slice] {*}$slot
}
place_pair [dict get $tag_macros 0] [dict get $tag_macros 1] 1 2

# Place the context table in the north band
# Each bank sits under a supply strap pair at the middle of its half of the centre column, pins facing the response logic between them.
puts "Placing the context table"
set regfile_width [um [[[dict get $context_macros 0] getMaster] getWidth]]
set third [expr {$core_width / 9.0}]
set field_top [expr {$field_bottom + 2 * $row_pitch + $macro_height}]
set y [snap [expr {$field_top + $::env(CONTEXT_TABLE_GAP)}] $pin_track]
set x0 [expr {$core_left + 3.5 * $third - $regfile_width / 2.0}]
set x1 [expr {$core_left + 5.5 * $third - $regfile_width / 2.0}]
place_macro -macro_name [[dict get $context_macros 0] getName] -location [list [format %.3f $x0] [format %.3f $y]] -orientation MY
place_macro -macro_name [[dict get $context_macros 1] getName] -location [list [format %.3f $x1] [format %.3f $y]] -orientation R0
puts [format "  banks at %.3f (MY) and %.3f (R0), y %.3f" $x0 $x1 $y]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Clear the rows under the M8 straps
# A stack from an M9 strap cannot pass an M8 strap, so a rail under one would have no supply. Each macro row carries one M8 strap pair across the core, and the channel rows under it are removed.
set band_half [expr {$::env(MESH_STRAP_WIDTH) + $::env(MESH_STRAP_SPACING) / 2.0 + 0.8}]
set removed 0
for {set row 0} {$row < 3} {incr row} {
  set centre [expr {[snap [expr {$field_bottom + $row * $row_pitch}] $pin_track] + $macro_height / 2.0}]
  set low [expr {round(($centre - $band_half) * $dbu)}]
  set high [expr {round(($centre + $band_half) * $dbu)}]
  foreach site_row [$block getRows] {
    set box [$site_row getBBox]
    if {[$box yMax] > $low && [$box yMin] < $high} {
      odb::dbRow_destroy $site_row
      incr removed
    }
  }
}
puts "Removed $removed rows under the M8 straps"
