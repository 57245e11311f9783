# Moquegua-MCT pins

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set dbu [$block getDefUnits]
set ::core_left [expr {[$core xMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# Name and place pins
proc bits {name lsb msb} {
  set names {}
  for {set i $lsb} {$i <= $msb} {incr i} {
    lappend names "$name\[$i\]"
  }
  return $names
}

proc track_grid {layer_name} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {[$layer getDirection] eq "VERTICAL"} {
    return [$grid getGridX]
  }
  return [$grid getGridY]
}

proc nearest_free_track {tracks position taken} {
  set best -1
  foreach track $tracks {
    if {[dict exists $taken $track]} {
      continue
    }
    if {$best < 0 || abs($track - $position) < abs($best - $position)} {
      set best $track
    }
  }
  return $best
}

# Spread pins evenly over an edge segment, alternating between two layers
proc place_edge_pins {pins edge from to layers} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set die [$block getDieArea]
  set count [llength $pins]
  set step [expr {($to - $from) / double($count)}]
  set i 0
  foreach pin $pins {
    if {[$block findBTerm $pin] eq "NULL"} {
      utl::error FLW 101 "Pin $pin is not a port of the design."
    }
    set layer_name [lindex $layers [expr {$i % [llength $layers]}]]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set width [expr {[$layer getWidth] / double($dbu)}]
    set position [expr {round(($from + ($i + 0.5) * $step) * $dbu)}]
    set lo [expr {$position - round(2 * $step * $dbu)}]
    set hi [expr {$position + round(2 * $step * $dbu)}]
    set candidates {}
    foreach track [track_grid $layer_name] {
      if {$track >= $lo && $track <= $hi} {
        lappend candidates $track
      }
    }
    if {![dict exists $::taken_tracks $layer_name]} {
      dict set ::taken_tracks $layer_name {}
    }
    set track [nearest_free_track $candidates $position [dict get $::taken_tracks $layer_name]]
    if {$track < 0} {
      utl::error FLW 102 "No free $layer_name track for $pin near [expr {$position / double($dbu)}] um."
    }
    dict set ::taken_tracks $layer_name $track 1
    set along [expr {$track / double($dbu)}]
    set depth 0.4
    switch $edge {
      north { set location [list $along [expr {[$die yMax] / double($dbu) - $depth / 2}]] }
      south { set location [list $along [expr {[$die yMin] / double($dbu) + $depth / 2}]] }
      west  { set location [list [expr {[$die xMin] / double($dbu) + $depth / 2}] $along] }
      east  { set location [list [expr {[$die xMax] / double($dbu) - $depth / 2}] $along] }
    }
    set size [expr {$edge in {north south} ? [list $width $depth] : [list $depth $width]}]
    place_pin -pin_name $pin -layer $layer_name -location $location -pin_size $size -force_to_die_boundary
    incr i
    incr ::pin_count
  }
}

set ::pin_count 0
set ::taken_tracks {}

# Split each pair column into thirds
# The slices of a column sit over its thirds. The centre third of the centre column carries the control channels.
set ::third [expr {$core_width / 9.0}]
proc third_range {index} {
  return [list [expr {$::core_left + $index * $::third}] [expr {$::core_left + ($index + 1) * $::third}]]
}
set slice_third {0 0 1 1 2 2 3 3 4 5 5 6 6 7 7 8}

# North edge, AXI data by slice
puts "Placing AXI data pins by slice on the north edge"
dict for {slice index} $slice_third {
  set pins [concat [bits axi_wdata [expr {64 * $slice}] [expr {64 * $slice + 63}]] \
    [bits axi_wstrb [expr {8 * $slice}] [expr {8 * $slice + 7}]] \
    [bits axi_rdata [expr {64 * $slice}] [expr {64 * $slice + 63}]]]
  place_edge_pins $pins north {*}[third_range $index] {M5 M7}
}

# North edge, AXI control at the centre
puts "Placing AXI address, response and control pins at the centre of the north edge"
set pins [concat axi_awvalid axi_awready [bits axi_awid 0 8] [bits axi_awaddr 0 47] \
  [bits axi_awlen 0 7] [bits axi_awsize 0 2] [bits axi_awburst 0 1] \
  axi_wvalid axi_wready axi_wlast \
  axi_bvalid axi_bready [bits axi_bid 0 8] [bits axi_bresp 0 1] \
  axi_arvalid axi_arready [bits axi_arid 0 8] [bits axi_araddr 0 47] \
  [bits axi_arlen 0 7] [bits axi_arsize 0 2] [bits axi_arburst 0 1] \
  axi_rvalid axi_rready [bits axi_rid 0 8] [bits axi_rresp 0 1] axi_rlast]
place_edge_pins $pins north {*}[third_range 4] {M5 M7}

# South edge, request and line data by slice
puts "Placing request and line data pins by slice on the south edge"
dict for {slice index} $slice_third {
  set pins [concat [bits req_data [expr {64 * $slice}] [expr {64 * $slice + 63}]] \
    [bits req_strobe [expr {8 * $slice}] [expr {8 * $slice + 7}]] \
    [bits rf_data [expr {64 * $slice}] [expr {64 * $slice + 63}]]]
  place_edge_pins $pins south {*}[third_range $index] {M5 M7}
}

# South edge, request, line and release control at the centre
puts "Placing request, line return and release control pins at the centre of the south edge"
set pins [concat req_valid req_ready [bits req_opcode 0 2] [bits req_wavefront 0 6] \
  [bits req_dest 0 15] [bits req_address 0 47] \
  rf_valid rf_credit rf_error [bits rf_wavefront 0 6] [bits rf_dest 0 15] \
  release_valid release_kind [bits release_wavefront 0 6]]
place_edge_pins $pins south {*}[third_range 4] {M5 M7}

# West edge, register port and reset in the south band
puts "Placing register port and reset pins on the west edge"
set south_band_top $::env(MACRO_FIELD_BOTTOM)
set pins [concat cfg_request cfg_write [bits cfg_address 0 7] [bits cfg_write_data 0 31] \
  cfg_acknowledge [bits cfg_read_data 0 31] rst_n]
place_edge_pins $pins west 10.0 [expr {$south_band_top - 24.0}] {M4 M6}

# West edge, scan chains 0 to 7 above the register port, 8 to 15 in the north band
puts "Placing scan pins on the west edge"
set pins [list scan_enable]
for {set chain 0} {$chain < 8} {incr chain} {
  lappend pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_edge_pins $pins west [expr {$south_band_top - 22.0}] [expr {$south_band_top - 4.0}] {M4 M6}
set pins {}
for {set chain 8} {$chain < 16} {incr chain} {
  lappend pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set north_band_bottom [expr {$::env(MACRO_FIELD_BOTTOM) + 3 * 42.0 + 2 * $::env(MACRO_ROW_CORRIDOR)}]
place_edge_pins $pins west [expr {$north_band_bottom + 4.0}] [expr {$die_height - 10.0}] {M4 M6}

# Clock at the middle of the west edge
# M4 is blocked by the macro flush with the west core edge there, so the clock pin uses M6.
puts "Placing the clock pin at the middle of the west edge"
place_edge_pins clk west [expr {$die_height / 2.0 - 0.5}] [expr {$die_height / 2.0 + 0.5}] {M6}

set unplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {SIGNAL CLOCK} && [llength [$bterm getBPins]] == 0} {
    puts "Unplaced pin [$bterm getName]"
    incr unplaced
  }
}
if {$unplaced > 0} {
  utl::error FLW 103 "$unplaced pins have no place in the pin plan."
}
puts "Placed $::pin_count pins"
