# Moquegua-MCT floorplan and scan checks

set failures 0
proc verdict {ok text} {
  upvar #0 failures failures
  if {$ok} {
    puts "PASS  $text"
  } else {
    puts "FAIL  $text"
    incr failures
  }
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDefUnits])}]
}

# Read the flow settings
set settings {}
set config [open flow/config.mk]
foreach line [split [read $config] \n] {
  if {[regexp {^export\s+(\w+)\s*\??=\s*([^$\\]*)$} $line -> name value]} {
    dict set settings $name [string trim $value]
  }
}
close $config

# Read the placed design
set odb_file $::env(FLOORPLAN_ODB)
puts "Checking $odb_file"
read_db $odb_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set core_left [um [$core xMin]]
set core_right [um [$core xMax]]
set core_width [expr {$core_right - $core_left}]

puts "\n== Outline"
puts [format "die %.3f x %.3f um, core (%.3f %.3f) to (%.3f %.3f) um" $die_width $die_height \
  $core_left [um [$core yMin]] $core_right [um [$core yMax]]]
verdict [expr {abs($die_height / $die_width - 2.0) < 0.01}] "the die is a 2:1 rectangle with its long side north-south"
verdict [expr {abs($die_width - [dict get $settings DIE_WIDTH]) < 0.01 && abs($die_height - [dict get $settings DIE_HEIGHT]) < 0.01}] \
  "the die is the outline set in the flow settings"
set margins [list [um [expr {[$core xMin] - [$die xMin]}]] [um [expr {[$core yMin] - [$die yMin]}]] \
  [um [expr {[$die xMax] - [$core xMax]}]] [um [expr {[$die yMax] - [$core yMax]}]]]
set margin_floor [expr {[dict get $settings PIN_MARGIN] - 0.3}]
verdict [expr {[tcl::mathfunc::min {*}$margins] >= $margin_floor}] \
  "the pin margin outside the core is at least $margin_floor um on every side ([join [lmap m $margins {format %.2f $m}] {, }])"

# Sort the instances
set macros {}
set cells {}
set macro_area 0.0
set cell_area 0.0
set slvt 0
set logic_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] in {CORE CORE_SPACER CORE_TIEHIGH CORE_TIELOW CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    lappend cells $inst
    set cell_area [expr {$cell_area + $area}]
    if {[$master getType] eq "CORE" && ![string match TAPCELL* [$master getName]] && ![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
      incr logic_cells
      if {[string match *_SL [$master getName]]} {
        incr slvt
      }
    }
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

puts "\n== Utilization"
set synth_file [file join [file dirname $odb_file] 1_synth.odb]
set synth_db [odb::dbDatabase_create]
odb::read_db $synth_db $synth_file
set synth_area 0.0
foreach inst [[[$synth_db getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set synth_area [expr {$synth_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set start_utilization [expr {100.0 * ($synth_area + $macro_area) / $core_area}]
set placed_utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "core %.0f um2, macros %.0f um2, synthesized cells %.0f um2, placed cells and taps %.0f um2" \
  $core_area $macro_area $synth_area $cell_area]
verdict [expr {$start_utilization <= 56.0}] [format "starting utilization %.1f%% is at most 56%%" $start_utilization]
puts [format "INFO  placed utilization %.1f%% with scan, taps and repair" $placed_utilization]

# Derive the 2:1 outline that puts the synthesized netlist at 56%
set margin [dict get $settings PIN_MARGIN]
set needed [expr {($synth_area + $macro_area) / 0.56}]
set width [expr {(6.0 * $margin + sqrt(36.0 * $margin * $margin - 8.0 * (4.0 * $margin * $margin - $needed))) / 4.0}]
puts [format "INFO  the 56%% outline for this netlist is %.1f x %.1f um" $width [expr {2.0 * $width}]]
set slvt_share [expr {$logic_cells ? 100.0 * $slvt / $logic_cells : 0.0}]
verdict [expr {$slvt_share <= 32.0}] [format "SLVT is %.1f%% of %d cells, at most 32%%" $slvt_share $logic_cells]

puts "\n== Macros"
puts "Each pair wants half 0 in MY facing half 1 in R0, in the column and row of its slice."
set data_macros {}
set tag_macros {}
set context_macros {}
foreach inst $macros {
  set master [[$inst getMaster] getName]
  set name [string map {\\ ""} [$inst getName]]
  if {$master eq "fakeram_256x64" && [regexp {u_return_buffer\W+g_half\W*(\d+)\W+g_slice\W*(\d+)\W+u_sram} $name -> half slice]} {
    dict set data_macros $slice $half $inst
  } elseif {$master eq "fakeram_256x64" && [regexp {u_return_buffer\W+g_half\W*(\d+)\W+u_tag_sram} $name -> half]} {
    dict set tag_macros tag $half $inst
  } elseif {$master eq "fakeregfile_128x64" && [regexp {u_context_table\W+g_bank\W*(\d+)\W+u_regfile} $name -> bank]} {
    dict set context_macros $bank $inst
  }
}
verdict [expr {[dict size $data_macros] == 8 && [dict size $tag_macros] == 1 && [dict size $context_macros] == 2 && [llength $macros] == 20}] \
  "16 data, 2 tag and 2 context table macros are found by name"

set field_bottom [dict get $settings MACRO_FIELD_BOTTOM]
set corridor [dict get $settings MACRO_ROW_CORRIDOR]
set column_pitch [expr {$core_width / 3.0}]
set expected {0 {0 0} 1 {0 1} 2 {0 2} 3 {1 0} 4 {1 1} 5 {2 0} 6 {2 1} 7 {2 2} tag {1 2}}
set pairs [dict merge $data_macros $tag_macros]
set pair_at {}
set field_top 0.0
dict for {slice halves} $pairs {
  lassign [dict get $expected $slice] column row
  set half0 [dict get $halves 0]
  set half1 [dict get $halves 1]
  set box0 [$half0 getBBox]
  set box1 [$half1 getBBox]
  set channel [um [expr {[$box1 xMin] - [$box0 xMax]}]]
  set height [um [$box0 getDY]]
  set y [um [$box0 yMin]]
  set found_column [expr {int(([um [$box0 xMin]] - $core_left + 1.0) / $column_pitch)}]
  set found_row [expr {int(($y - $field_bottom + 1.0) / ($height + $corridor))}]
  set ok [expr {[$half0 getOrient] eq "MY" && [$half1 getOrient] eq "R0" && [$box0 yMin] == [$box1 yMin]
    && $channel >= 10.0 && $found_column == $column && $found_row == $row
    && abs($y - ($field_bottom + $row * ($height + $corridor))) < 0.05}]
  verdict $ok [format "slice %s: half 0 (%s) faces half 1 (%s) across a %.3f um channel in column %d row %d" \
    $slice [$half0 getOrient] [$half1 getOrient] $channel $found_column $found_row]
  dict set pair_at $column,$row [list $box0 $box1]
  set field_top [expr {max($field_top, [um [$box0 yMax]])}]
}
for {set row 0} {$row < 3} {incr row} {
  set abutting 1
  for {set column 0} {$column < 2} {incr column} {
    if {[dict exists $pair_at $column,$row] && [dict exists $pair_at [expr {$column + 1}],$row]} {
      set abutting [expr {$abutting && [[lindex [dict get $pair_at $column,$row] 1] xMax] == [[lindex [dict get $pair_at [expr {$column + 1}],$row] 0] xMin]}]
    }
  }
  verdict $abutting "row $row: the backs of neighbouring pairs abut"
  set flush [expr {[dict exists $pair_at 0,$row] && [dict exists $pair_at 2,$row]
    && [[lindex [dict get $pair_at 0,$row] 0] xMin] == [$core xMin] && [[lindex [dict get $pair_at 2,$row] 1] xMax] == [$core xMax]}]
  verdict $flush "row $row: the outer pairs are flush with the west and east core edges"
}
set bank0 [dict get $context_macros 0]
set bank1 [dict get $context_macros 1]
set ok [expr {[$bank0 getOrient] eq "MY" && [$bank1 getOrient] eq "R0" && [[$bank0 getBBox] xMax] < [[$bank1 getBBox] xMin]
  && [um [[$bank0 getBBox] yMin]] >= $field_top && [um [[$bank1 getBBox] yMin]] >= $field_top}]
verdict $ok "the context table banks sit in the north band with their pins facing each other"

puts "\n== Keep-outs"
set halo_x [dict get $settings MACRO_ROWS_HALO_X]
set halo_y [dict get $settings MACRO_ROWS_HALO_Y]
set cell_boxes {}
foreach cell $cells {
  if {[$cell isPlaced]} {
    set box [$cell getBBox]
    lappend cell_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $cell]
  }
}
set intruders 0
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - round($halo_x * $dbu)}]
  set y0 [expr {[$box yMin] - round($halo_y * $dbu)}]
  set x1 [expr {[$box xMax] + round($halo_x * $dbu)}]
  set y1 [expr {[$box yMax] + round($halo_y * $dbu)}]
  foreach cell_box $cell_boxes {
    lassign $cell_box cx0 cy0 cx1 cy1 cell
    if {$cx0 < $x1 && $cx1 > $x0 && $cy0 < $y1 && $cy1 > $y0} {
      incr intruders
      if {$intruders <= 5} {
        puts "  [$cell getName] lies in the halo of [$inst getName]"
      }
    }
  }
}
verdict [expr {$intruders == 0}] "no cell lies within the $halo_x x $halo_y um halo of a macro ($intruders found)"

# Find the supply straps
set m9_straps {}
set m8_straps {}
set low_straps 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        continue
      }
      set layer [[$sbox getTechLayer] getName]
      if {$layer eq "M9"} {
        lappend m9_straps [list [$net getName] [$sbox xMin] [$sbox xMax]]
      } elseif {$layer eq "M8" && [$sbox getDX] > 10 * $dbu} {
        lappend m8_straps [list [$net getName] [$sbox yMin] [$sbox yMax]]
      } elseif {$layer in {M5 M6 M7} && max([$sbox getDX], [$sbox getDY]) > 2 * $dbu} {
        incr low_straps
      }
    }
  }
}
set under_mesh 0
foreach cell_box $cell_boxes {
  lassign $cell_box cx0 cy0 cx1 cy1
  foreach strap $m8_straps {
    lassign $strap net y0 y1
    if {$cy0 < $y1 && $cy1 > $y0} {
      incr under_mesh
      break
    }
  }
}
verdict [expr {$under_mesh == 0}] "no cell row lies under an M8 strap ($under_mesh cells found)"

puts "\n== Power grid"
verdict [expr {$low_straps == 0}] "no supply strap runs on M5 to M7"
set tolerance [expr {round(0.05 * $dbu)}]
proc covered {x0 x1 net} {
  foreach strap $::m9_straps {
    lassign $strap strap_net strap_x0 strap_x1
    if {$strap_net eq $net && $strap_x0 >= $x0 - $::tolerance && $strap_x1 <= $x1 + $::tolerance} {
      return 1
    }
  }
  return 0
}
proc under_strap {x0 x1 net} {
  foreach strap $::m9_straps {
    lassign $strap strap_net strap_x0 strap_x1
    if {$strap_net eq $net && $x0 >= $strap_x0 - $::tolerance && $x1 <= $strap_x1 + $::tolerance} {
      return 1
    }
  }
  return 0
}
set bare {}
foreach inst $macros {
  set box [$inst getBBox]
  if {![covered [$box xMin] [$box xMax] VDD] || ![covered [$box xMin] [$box xMax] VSS]} {
    lappend bare [$inst getName]
  }
}
verdict [expr {[llength $bare] == 0}] "a VDD and a VSS M9 strap run over every macro ([llength $bare] without)"
set bare_channels 0
dict for {key boxes} $pair_at {
  lassign $boxes box0 box1
  if {![covered [$box0 xMax] [$box1 xMin] VDD] || ![covered [$box0 xMax] [$box1 xMin] VSS]} {
    incr bare_channels
  }
}
verdict [expr {$bare_channels == 0}] "a VDD and a VSS M9 strap run down every pin channel"
set stray_vias 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      set via [$sbox getTechVia]
      if {$via eq "NULL"} {
        set via [$sbox getBlockVia]
      }
      if {[[$via getBottomLayer] getName] ne "M1" && ![under_strap [$sbox xMin] [$sbox xMax] [$net getName]]} {
        incr stray_vias
        if {$stray_vias <= 3} {
          puts [format "  %s via %s at x %.3f to %.3f um" [$net getName] [$via getName] [um [$sbox xMin]] [um [$sbox xMax]]]
        }
      }
    }
  }
}
verdict [expr {$stray_vias == 0}] "every supply via above M1 hangs under an M9 strap of its own net ($stray_vias elsewhere)"
set supply_layers {}
foreach name {VDD VSS} {
  foreach bpin [[$block findBTerm $name] getBPins] {
    foreach box [$bpin getBoxes] {
      dict set supply_layers [[$box getTechLayer] getName] 1
    }
  }
}
verdict [expr {[dict keys $supply_layers] eq "M9"}] "the supply pins are the M9 straps ([dict keys $supply_layers])"

puts "\n== Pins"
set sides {
  axi_*     {north {M5 M7}}
  req_*     {south {M5 M7}}
  rf_*      {south {M5 M7}}
  release_* {south {M5 M7}}
  cfg_*     {west {M4 M6}}
  scan_*    {west {M4 M6}}
  rst_n     {west {M4 M6}}
  clk       {west {M4 M6}}
}
set misplaced {}
set counts {}
set slice_columns {0 0 0 1 1 2 2 2}
set off_column 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set rule ""
  dict for {pattern side} $sides {
    if {[string match $pattern $name]} {
      set rule $side
      break
    }
  }
  set bpins [$bterm getBPins]
  if {$rule eq "" || [llength $bpins] != 1} {
    lappend misplaced $name
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  lassign $rule edge layers
  switch $edge {
    north { set ok [expr {[$box yMax] == [$die yMax]}] }
    south { set ok [expr {[$box yMin] == [$die yMin]}] }
    west  { set ok [expr {[$box xMin] == [$die xMin]}] }
  }
  if {!$ok || $layer ni $layers} {
    lappend misplaced "$name ($layer)"
  }
  dict incr counts $edge
  if {[regexp {^(axi_rdata|axi_wdata|req_data|rf_data)\[(\d+)\]$} $name -> bus bit]} {
    set column [lindex $slice_columns [expr {$bit / 64}]]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    if {$x < $core_left + $column * $column_pitch || $x > $core_left + ($column + 1) * $column_pitch} {
      incr off_column
    }
  }
  if {[regexp {^axi_(ar|aw|b)} $name]} {
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    if {abs($x - $die_width / 2.0) > $core_width / 18.0} {
      lappend misplaced "$name (off centre)"
    }
  }
  if {$name eq "clk"} {
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    verdict [expr {abs($y - $die_height / 2.0) < 1.0}] [format "the clock pin is at the middle of the west edge (y %.3f um)" $y]
  }
}
puts "pins per edge: $counts"
verdict [expr {[llength $misplaced] == 0}] "every pin is on its interface's edge and layers ([llength $misplaced] not: [lrange $misplaced 0 4])"
verdict [expr {$off_column == 0}] "data pins of each 64-bit slice lie over the column that carries it ($off_column not)"

puts "\n== Routing layers"
verdict [expr {[dict get $settings MAX_ROUTING_LAYER] eq "M7" && [dict get $settings MIN_ROUTING_LAYER] in {M1 M2}}] \
  "signals route on [dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER], within M1 to M7"
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [odb::dbWire_getShapes $wire] {
      if {[[$shape getTechLayer] getRoutingLevel] > 7} {
        incr high_wires
      }
    }
  }
}
verdict [expr {$high_wires == 0}] "no signal wire lies above M7"

puts "\n== Scan chains"
set chain_count [dict get $settings SCAN_CHAINS]
verdict [expr {$chain_count == 16}] "the flow stitches 16 chains"
proc reachable {net} {
  set found {}
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item current inverted
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName] $inverted]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst $inverted]
      } elseif {[regexp {^(BUF|HB|INV)} $master -> kind]} {
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] [expr {$kind eq "INV" ? !$inverted : $inverted}]]
        }
      }
    }
  }
  return $found
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
    incr scan_flops
  }
}
set visited {}
set lengths {}
set broken 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    verdict 0 "chain $chain has a scan_in port"
    continue
  }
  set net [$port getNet]
  set length 0
  set ended 0
  while {!$ended} {
    set next [reachable $net]
    set flops [lsearch -all -inline -index 0 $next flop]
    set ports [lsearch -all -inline -index 0 $next port]
    if {[llength $flops] == 1 && [llength $ports] == 0} {
      set inst [lindex $flops 0 1]
      if {[dict exists $visited [$inst getId]]} {
        puts "  chain $chain loops back at [$inst getName]"
        incr broken
        break
      }
      dict set visited [$inst getId] $chain
      incr length
      set net [[$inst findITerm QN] getNet]
    } elseif {[llength $flops] == 0 && [llength $ports] == 1 && [lindex $ports 0 1] eq "scan_out\[$chain\]"} {
      set ended 1
    } else {
      puts "  chain $chain branches or stops after $length flops ([llength $flops] scan inputs, ports [lmap p $ports {lindex $p 1}])"
      incr broken
      break
    }
  }
  lappend lengths $length
}
puts "chain lengths: $lengths"
verdict [expr {$broken == 0}] "each chain runs from scan_in to scan_out of its own index"
verdict [expr {[dict size $visited] == $scan_flops && $scan_flops > 0}] "every one of $scan_flops scan flops is on a chain ([dict size $visited] found)"
if {[llength $lengths]} {
  verdict [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1}] "the chains differ in length by at most one flop"
}
set plain 0
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    incr plain
  }
}
verdict [expr {$plain == 0}] "no flop is left without scan ($plain found)"

puts ""
if {$failures > 0} {
  puts "$failures floorplan checks failed"
  exit 1
}
puts "All floorplan checks passed"
