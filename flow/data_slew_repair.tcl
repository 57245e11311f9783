# Moquegua-MCT slow data nets: far loads split onto a buffer of their own, before fill

# Sourced by flow/drc_repair.tcl in the fill stage, after the clock slew repair and inside the
# incremental global route, with the routed database's extraction loaded. Run 19's sign-off
# failed electrical on one net of 102 loads (0.4369 ns at SS against 0.32 ns): its route had 2.5
# times the resistance of the same net in run 18, and the router session's ECO, which only upsizes
# a slow net's driver, cannot mend a wire. Each signal net with a load pin over ECO_DATA_SLEW (ps)
# at SS gets a buffer driving the farther half of its loads, placed at their centroid (a single
# load's halfway along), or, behind a weak driver, a buffer beside the driver for all its loads.
# The buffers are legalized with every other cell locked.
# Output: data_slew_nets, a dict of net name to net, whose wires the caller destroys and routes.
set data_slew_nets [dict create]
set data_slew_limit $::env(ECO_DATA_SLEW)
set data_slew_block [ord::get_db_block]
if {![info exists ::clock_slew_spef]} {
  utl::error FLW 460 "The data slew repair needs the extraction that the clock slew repair loads."
}

# Find the slow nets
set data_slew_found {}
set data_slew_worst 0.0
foreach net [$data_slew_block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
    continue
  }
  set driver NULL
  set loads {}
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {[llength $pin] != 1} {
        utl::error FLW 461 "Pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not found once by the timer."
      }
      set slew [get_property $pin slew_max]
      set worst [expr {max($worst, $slew)}]
      lappend loads [list $iterm $pin]
    }
  }
  set data_slew_worst [expr {max($data_slew_worst, $worst)}]
  if {$worst <= $data_slew_limit} {
    continue
  }
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} {
    puts [format "Data slew: %s, %d loads, worst load pin %.1f ps, not driven by a cell and left as it is" \
      [$net getName] [llength $loads] $worst]
    continue
  }
  lappend data_slew_found [list $net $driver $loads $worst]
}
puts [format "Data slew: %d signal nets over %.0f ps at SS (worst load pin of any signal net %.1f ps)" \
  [llength $data_slew_found] $data_slew_limit $data_slew_worst]

if {[llength $data_slew_found]} {
  set before [dict create]
  foreach inst [$data_slew_block getInsts] {
    dict set before [$inst getName] 1
  }

  # Split each net
  set placements {}
  foreach entry $data_slew_found {
    lassign $entry net driver loads worst
    lassign [$driver getAvgXY] ok dx dy
    set ranked {}
    foreach load $loads {
      lassign [[lindex $load 0] getAvgXY] ok x y
      lappend ranked [list [expr {abs($x - $dx) + abs($y - $dy)}] $x $y [lindex $load 1]]
    }
    set ranked [lsort -real -decreasing -index 0 $ranked]
    set far [lrange $ranked 0 [expr {([llength $ranked] + 1) / 2 - 1}]]

    # A weak driver (a register, or a gate under x4) takes every load onto a buffer beside it,
    # since it would still drive the long wire to a buffer at the far loads. In run 20, 31 of
    # the 90 pins over the limit at sign-off were the inputs of such far buffers behind flops.
    set driver_master [[[$driver getInst] getMaster] getName]
    set weak [expr {[[$driver getInst] findITerm CLK] ne "NULL"}]
    if {[regexp {x(\d+)(?:p\d+)?f?_ASAP7} $driver_master -> strength] && $strength < 4} {
      set weak 1
    }
    if {$weak} {
      set far $ranked
    }
    set sx 0.0
    set sy 0.0
    set pins {}
    foreach item $far {
      lassign $item distance x y pin
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
      lappend pins $pin
    }
    set cx [expr {$sx / [llength $far]}]
    set cy [expr {$sy / [llength $far]}]
    # a single load gets its buffer halfway along, a weak driver's beside it
    if {$weak} {
      set cx $dx
      set cy $dy
    } elseif {[llength $loads] == 1} {
      set cx [expr {($cx + $dx) / 2.0}]
      set cy [expr {($cy + $dy) / 2.0}]
    }
    set vt L
    regexp {_ASAP7_75t_(\w+)$} $driver_master -> vt
    set name [get_full_name [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_$vt -load_pins $pins \
      -buffer_name data_slew_split_ -net_name data_slew_split_net_]]
    set buffer [$data_slew_block findInst $name]
    lappend placements [list $buffer [expr {round($cx)}] [expr {round($cy)}]]
    dict set data_slew_nets [$net getName] $net
    set dbu [expr {double([$data_slew_block getDefUnits])}]
    puts [format "Data slew: %s (driver %s, %s), %d loads, worst load pin %.1f ps: %d loads to %s at (%.1f, %.1f) um" \
      [$net getName] [[$driver getInst] getName] $driver_master [llength $loads] $worst [llength $far] $name \
      [expr {$cx / $dbu}] [expr {$cy / $dbu}]]
  }

  # Legalize the new buffers with every other cell locked
  set locked {}
  foreach inst [$data_slew_block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  foreach placement $placements {
    lassign $placement buffer x y
    $buffer setPlacementStatus PLACED
    $buffer setLocation $x $y
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Route the new buffers' nets
  foreach placement $placements {
    set buffer [lindex $placement 0]
    foreach iterm [$buffer getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set data_slew_nets [$net getName] $net
      }
    }
  }
  puts "Data slew: [llength $placements] buffers added, [dict size $data_slew_nets] nets to route again"
}
