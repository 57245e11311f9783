# Moquegua-MCT bus station fences

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set site_row [lindex [$block getRows] 0]
set site_width [[$site_row getSite] getWidth]
set row_height [[$site_row getSite] getHeight]
set grid_x [lindex [$site_row getOrigin] 0]

# Map a bus bit to its slice
# The W queue entries hold the 512 data bits first and the 64 strobes above them. The input
# register holds the strobes in its lowest 64 bits and the data above them.
proc bus_slice {field index} {
  switch $field {
    data { return [expr {$index / 64}] }
    strobe { return [expr {$index / 8}] }
    entry { return [expr {$index < 512 ? $index / 64 : ($index - 512) / 8}] }
    request { return [expr {$index < 64 ? $index / 8 : ($index < 576 ? ($index - 64) / 64 : -1)}] }
  }
}

# Sort the bus registers into fences
# Each fence holds one slice's stations of one band, so a bit stays over its slice's pins. The
# request pool stays free between the fenced input and issue registers. Fenced apart from its
# issue multiplexer, its 4,032 outputs left the fences' top edge and overflowed the vertical
# tracks there in global routing.
set rules {
  {south_port request {^u_issue\.input_q\[(\d+)\]}}
  {south_port data {^u_delivery\.rf_data\[(\d+)\]}}
  {south_issue data {^u_issue\.issue_data_q\[(\d+)\]}}
  {south_issue strobe {^u_issue\.issue_strobe_q\[(\d+)\]}}
  {south_tag tag {^u_delivery\.(rf_wavefront|rf_dest|rf_error|load_free_id_q)\M}}
  {north_port data {^u_axi_master\.read_data_q\[(\d+)\]}}
  {north_port entry {^u_axi_master\.g_queue\[2\]\.head_q\[(\d+)\]}}
  {north_station entry {^u_axi_master\.g_queue\[2\]\.g_gated\.g_tail\[\d+\]\.entry_q\[(\d+)\]}}
  {north_station data {^u_response\.station_line_q\[(\d+)\]}}
  {north_tag tag {^u_axi_master\.read_(id_q|fault_q|last_q)\M}}
  {north_tag tag {^u_response\.station_(id_q|error_q)\M}}
}
set members {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} {
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  foreach rule $rules {
    lassign $rule band field pattern
    if {![regexp $pattern $name -> index]} {
      continue
    }
    if {$field eq "tag"} {
      dict lappend members $band $inst
    } else {
      set slice [bus_slice $field $index]
      if {$slice >= 0} {
        dict lappend members ${band}_$slice $inst
      }
    }
    break
  }
}

# Check that every slice has the same stations
foreach band {south_port south_issue north_port north_station} {
  set counts [lsort -unique [lmap slice {0 1 2 3 4 5 6 7} {
    expr {[dict exists $members ${band}_$slice] ? [llength [dict get $members ${band}_$slice]] : 0}
  }]]
  if {[llength $counts] != 1 || $counts == 0} {
    utl::error FLW 500 "The slices of $band hold unequal or no registers ($counts)."
  }
}

# Find each slice's span on both edges from its pins
proc pin_span {block names} {
  set low {}
  set high {}
  foreach name $names {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      utl::error FLW 501 "Bus pin $name is not a port of the design."
    }
    set box [$bterm getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    set low [expr {$low eq "" ? $centre : min($low, $centre)}]
    set high [expr {$high eq "" ? $centre : max($high, $centre)}]
  }
  return [list $low $high]
}

proc bit_names {port first count} {
  set names {}
  for {set i $first} {$i < $first + $count} {incr i} {
    lappend names "$port\[$i\]"
  }
  return $names
}

set spans {}
for {set slice 0} {$slice < 8} {incr slice} {
  dict set spans south_$slice [pin_span $block [concat [bit_names req_data [expr {64 * $slice}] 64] \
    [bit_names req_strobe [expr {8 * $slice}] 8] [bit_names rf_data [expr {64 * $slice}] 64]]]
  dict set spans north_$slice [pin_span $block [concat [bit_names axi_wdata [expr {64 * $slice}] 64] \
    [bit_names axi_wstrb [expr {8 * $slice}] 8] [bit_names axi_rdata [expr {64 * $slice}] 64]]]
}

# Give the tags the gap between slices 3 and 4, over the control pins
foreach edge {south north} {
  dict set spans ${edge}_tag [list [lindex [dict get $spans ${edge}_3] 1] [lindex [dict get $spans ${edge}_4] 0]]
}

# Size a fence for its registers
# The stations fill 80% of their fences' free sites, since the room that a sparser fence leaves
# empty is lost to the logic around it. The port fences fill half, about the design's own
# density, because the port and hold buffers of their registers belong there too. At 80% the
# clock tree stage's legalization found no site for an input register beside the south edge.
set fills {south_port 0.5 north_port 0.5 south_issue 0.8 north_station 0.8 south_tag 0.5 north_tag 0.5}
proc fence_rows {insts x0 x1 fill row_height} {
  set area 0
  foreach inst $insts {
    incr area [[$inst getMaster] getArea]
  }
  set width [expr {$x1 - $x0}]
  foreach blockage [[ord::get_db_block] getBlockages] {
    set box [$blockage getBBox]
    set overlap [expr {min($x1, [$box xMax]) - max($x0, [$box xMin])}]
    if {$overlap > 0} {
      set width [expr {$width - $overlap}]
    }
  }
  return [expr {int(ceil($area / $fill / double($width) / $row_height))}]
}

# Create one fence and add its registers
proc make_fence {name box insts} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  lassign $box x0 y0 x1 y1
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set macro [$inst getBBox]
      if {[$macro xMin] < $x1 && [$macro xMax] > $x0 && [$macro yMin] < $y1 && [$macro yMax] > $y0} {
        utl::error FLW 502 "Fence $name overlaps macro [$inst getName]."
      }
    }
  }
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  set area 0
  foreach inst $insts {
    $group addInst $inst
    incr area [[$inst getMaster] getArea]
  }
  puts [format "  %-20s %4d registers  x %7.3f to %7.3f  y %7.3f to %7.3f um  %2.0f%% of its area" $name \
    [llength $insts] [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] \
    [expr {$y0 / double($dbu)}] [expr {$y1 / double($dbu)}] \
    [expr {100.0 * $area / (double($x1 - $x0) * ($y1 - $y0))}]]
}

# Stack the fences from each edge
# The port registers lie against the edge, with the stations of their band behind them. Edges
# are kept on the site grid, because detailed placement retires every site that a fence only
# partly covers.
puts "Fencing the bus stations"
set stacks {
  south {south_port south_issue}
  north {north_port north_station}
}
foreach edge {south north} {
  foreach key {0 1 2 3 4 5 6 7 tag} {
    lassign [dict get $spans ${edge}_$key] low high
    set x0 [expr {$grid_x + int(ceil(($low - $grid_x) / double($site_width))) * $site_width}]
    set x1 [expr {$grid_x + int(floor(($high - $grid_x) / double($site_width))) * $site_width}]
    set y [expr {$edge eq "south" ? [$core yMin] : [$core yMax]}]
    set bands [expr {$key eq "tag" ? [list ${edge}_tag] : [dict get $stacks $edge]}]
    foreach band $bands {
      set name [expr {$key eq "tag" ? "bus_$band" : "bus_${band}_$key"}]
      set fence_key [expr {$key eq "tag" ? $band : "${band}_$key"}]
      if {![dict exists $members $fence_key]} {
        utl::error FLW 503 "No register of the RTL matches fence $name."
      }
      set insts [dict get $members $fence_key]
      set height [expr {[fence_rows $insts $x0 $x1 [dict get $fills $band] $row_height] * $row_height}]
      if {$edge eq "south"} {
        make_fence $name [list $x0 $y $x1 [expr {$y + $height}]] $insts
        set y [expr {$y + $height}]
      } else {
        make_fence $name [list $x0 [expr {$y - $height}] $x1 $y] $insts
        set y [expr {$y - $height}]
      }
    }
  }
}
puts "Fenced [llength [$block getGroups]] groups of bus registers"

# Open the hard placement blockages to global placement
# The placer counts every blockage of the core against the area of each fence, which drove the
# fences' density negative and the placer to diverge (GPL-0304). It reads a blockage's maximum
# density only, so the blockages pass at 100% here and are closed again before legalization,
# which honours them whatever that density is.
set opened 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
    $blockage setMaxDensity 100
    incr opened
  }
}
puts "Opened $opened placement blockages to global placement"
