# Moquegua-MCT slow level nets of the clock tree: the driving buffer moved toward its loads, before fill

# Sourced by flow/drc_repair.tcl in the fill stage, inside its incremental global route and before
# its detailed route. Run 14's sign-off failed electrical on 3 inputs of leaf buffers of one gated
# tree (0.3411 ns at SS against 0.32 ns) and clocks on 3 port registers behind them (91.9 ps from
# the mean arrival against 55.5 ps). The tree builder left that level-3 buffer
# (clkbuf_3_2__f of the park queue's entry 2) at (70.3, 66.4) um, while its 15 leaf buffers lie
# at x 2 to 50 um, y 4 to 28 um: 247 um of wire, 108 um of it on M4, whose slew and delay are the
# wire's. The tree stage estimated clock wires on M5, which put that net at 191 ps; an estimate
# on M3 matches the routed extraction (475.7 against 474.4 ps of arrival at the worst leaf input).
# Run 15 gave the net double width and spacing instead, and the router left 139 violations. Run
# 16 moved that one buffer and its port registers came inside the window, but the same level-3
# net of every other entry's tree (211 to 248 ps of slew) left port registers of entries 0 and 5
# at 62.9 ps from the mean.
#
# This step reads the routed database's extraction (CLOCK_SLEW_SPEF, written by a session of its
# own) and finds every level net of the tree (driven by a tree buffer, with only tree buffers and
# clock gates as loads) with a load pin over CLOCK_SLEW_LIMIT (ps) at any corner; other clock nets
# over it are listed and left alone. Run 20 left one such net with gates as loads: a buffer that
# the repair on the placement had put on the root tree at (77.7, 163.6) um drove the W queue's
# head and tail gates at y 300 to 311 um, 229.1 ps of slew at their clock pins, and the head
# register's port registers clocked 57.0 ps after the mean at SS (70.0 ps at FF) at sign-off. For each, it moves the net's driving buffer along the line to the
# centroid of its loads, to the first point (in steps of a twentieth) where the worst load slew on
# the estimate with clock wires on CLOCK_SLEW_ESTIMATE_LAYER, scaled by the extraction's ratio to
# that estimate at the old place, is at most CLOCK_SLEW_TARGET (ps); all nets are stepped on one
# estimate. The subtree's registers then clock earlier by the predicted shift. That costs setup on
# paths into the subtree, which must keep ECO_SETUP_MARGIN on the extraction or the step stops,
# and hold on paths that the subtree launches to registers outside it. Before the move, on the
# extraction, every such endpoint whose hold slack is below the shift plus
# CLOCK_SLEW_HOLD_MARGIN (ps) gets delay cells (ECO_DELAY_CELLS) on the first input pin after the
# launching register of its worst path from the subtree, so that only paths whose setup gains the
# shift are delayed; each cell keeps the setup slack through that pin at ECO_SETUP_MARGIN or more,
# read before the shift. A new cell's nets have no extracted wires in this session, which reads
# such a pin's hold low and its setup high by the wire delay of the net that it splits. The moved
# buffers and the new cells are legalized with every other cell locked.
# Output: clock_slew_nets, a dict of net name to net, whose wires the caller destroys and routes.
set clock_slew_nets [dict create]
set clock_slew_limit $::env(CLOCK_SLEW_LIMIT)
set clock_slew_target $::env(CLOCK_SLEW_TARGET)
set clock_slew_hold_margin $::env(CLOCK_SLEW_HOLD_MARGIN)
set clock_slew_setup_margin $::env(ECO_SETUP_MARGIN)
set ::clock_slew_spef $::env(CLOCK_SLEW_SPEF)
if {![file readable $::clock_slew_spef]} {
  utl::error FLW 440 "No extraction of the routed database in $::clock_slew_spef."
}
proc clock_slew_read_spef {} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::clock_slew_spef
  }
}
clock_slew_read_spef
set_propagated_clock [all_clocks]
# Port budgets count from the mean clock arrival (constraints), which the stage's written
# constraints froze when the tree was built: read them again on the routed tree, as sign-off
# does. In run 21's first attempt the frozen budgets read 22.9 ps of setup at the W queue head
# gate's enable, where run 20's sign-off read 61.3 ps.
set ::clock_tree_built 1
source $::env(MCT_SDC)
set_propagated_clock [all_clocks]
set clock_slew_block [ord::get_db_block]
set clock_slew_dbu [$clock_slew_block getDefUnits]

# The worst slew over the load pins of a net, in ps
proc clock_slew_worst_load {net} {
  set sta_net [get_nets -quiet [$net getName]]
  if {[llength $sta_net] != 1} {
    utl::error FLW 441 "Clock net [$net getName] is not found once by the timer."
  }
  set worst 0
  foreach pin [get_pins -quiet -of_objects $sta_net -filter "direction == input"] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# The pin that drives a net
proc clock_slew_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The timer's pin of a database pin
proc clock_slew_sta_pin {iterm} {
  set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {[llength $pin] != 1} {
    utl::error FLW 442 "Pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not found once by the timer."
  }
  return $pin
}

# A level net of the tree: a clock net driven by a tree buffer whose loads are all tree buffers or
# clock gates
proc clock_slew_level_net {net} {
  set driver [clock_slew_driver $net]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set master [[[$iterm getInst] getMaster] getName]
      if {![string match BUF* $master] && !([string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK")} {
        return 0
      }
    }
  }
  return 1
}

set worst 0
set found {}
foreach net [$clock_slew_block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} {
    continue
  }
  set net_worst [clock_slew_worst_load $net]
  set worst [expr {max($worst, $net_worst)}]
  if {$net_worst > $clock_slew_limit} {
    if {[clock_slew_level_net $net]} {
      lappend found $net
      puts [format "Clock slew: %s, %d pins, worst load pin %.1f ps" [$net getName] \
        [llength [$net getITerms]] $net_worst]
    } else {
      puts [format "Clock slew: %s, %d pins, worst load pin %.1f ps, not a level net of the tree and left as it is" \
        [$net getName] [llength [$net getITerms]] $net_worst]
    }
  }
}
puts [format "Clock slew: %d level nets of the tree over %.0f ps at any corner (worst load pin of any clock net %.1f ps)" \
  [llength $found] $clock_slew_limit $worst]

# Each net: its buffer, the registers of its subtree (through its clock gates), the loads' centroid
# and the extraction's figures
set clock_slew_candidates {}
foreach net $found {
  set buffer [[clock_slew_driver $net] getInst]
  set in_net [[$buffer findITerm A] getNet]
  set subtree [dict create]
  set gates [dict create]
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending branch]
    foreach iterm [$branch getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match INV* $master] || [string match CKINV* $master]} {
        set out [$inst findITerm Y]
        if {[$out getNet] ne "NULL"} {
          lappend pending [$out getNet]
        }
      } elseif {[string match ICG* $master]} {
        dict set gates [$inst getName] $inst
        set out [$inst findITerm GCLK]
        if {[$out getNet] ne "NULL"} {
          lappend pending [$out getNet]
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        dict set subtree [$inst getName] $iterm
      }
    }
  }
  if {![dict size $subtree]} {
    utl::error FLW 444 "Clock net [$net getName] reaches no register."
  }
  set probe [clock_slew_sta_pin [lindex [dict values $subtree] 0]]
  set driver_input [clock_slew_sta_pin [$buffer findITerm A]]
  set sx 0.0
  set sy 0.0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] ok x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
      incr loads
    }
  }
  lassign [$buffer getLocation] x0 y0
  set spef_slew [clock_slew_worst_load $net]
  set spef_delay [expr {[get_property $probe arrival_max_rise] - [get_property $driver_input arrival_max_rise]}]
  # setup of paths into the subtree, which the shift takes from them: its registers' data and scan
  # inputs and its clock gates' enables
  set d_pins {}
  dict for {name iterm} $subtree {
    foreach mterm {D SI} {
      set d_iterm [[$iterm getInst] findITerm $mterm]
      if {$d_iterm ne "NULL" && [$d_iterm getNet] ne "NULL"} {
        lappend d_pins [clock_slew_sta_pin $d_iterm]
      }
    }
  }
  dict for {name inst} $gates {
    foreach mterm {ENA SE} {
      set d_iterm [$inst findITerm $mterm]
      if {$d_iterm ne "NULL" && [$d_iterm getNet] ne "NULL" && ![[$d_iterm getNet] isSpecial]} {
        lappend d_pins [clock_slew_sta_pin $d_iterm]
      }
    }
  }
  set setup_in inf
  foreach path [find_timing_paths -path_delay max -to $d_pins -group_path_count 1 -endpoint_path_count 1] {
    set setup_in [get_property $path slack]
  }
  lappend clock_slew_candidates [dict create buffer $buffer net $net in_net $in_net subtree $subtree \
    probe $probe driver_input $driver_input x0 $x0 y0 $y0 cx [expr {$sx / $loads}] cy [expr {$sy / $loads}] \
    spef_slew $spef_slew spef_delay $spef_delay setup_in $setup_in]
}

# The estimate along the line, every net at once
set clock_slew_moves {}
if {[llength $clock_slew_candidates]} {
  set_wire_rc -clock -layer $::env(CLOCK_SLEW_ESTIMATE_LAYER)
  estimate_parasitics -placement
  set updated {}
  foreach c $clock_slew_candidates {
    set net [dict get $c net]
    dict set c est_slew [clock_slew_worst_load $net]
    dict set c est_delay [expr {[get_property [dict get $c probe] arrival_max_rise] - [get_property [dict get $c driver_input] arrival_max_rise]}]
    dict set c est_arrival [get_property [dict get $c probe] arrival_max_rise]
    dict set c chosen ""
    set dbu [expr {double($clock_slew_dbu)}]
    puts [format "Clock slew: %s at (%.1f, %.1f) um, loads' centroid (%.1f, %.1f) um; worst load slew %.1f ps extracted, %.1f ps estimated on %s; setup into its registers %.1f ps" \
      [[dict get $c buffer] getName] [expr {[dict get $c x0] / $dbu}] [expr {[dict get $c y0] / $dbu}] \
      [expr {[dict get $c cx] / $dbu}] [expr {[dict get $c cy] / $dbu}] [dict get $c spef_slew] [dict get $c est_slew] \
      $::env(CLOCK_SLEW_ESTIMATE_LAYER) [dict get $c setup_in]]
    lappend updated $c
  }
  set clock_slew_candidates $updated
  for {set step 1} {$step <= 20} {incr step} {
    set t [expr {$step / 20.0}]
    set open 0
    foreach c $clock_slew_candidates {
      if {[dict get $c chosen] eq ""} {
        incr open
        [dict get $c buffer] setLocation [expr {round([dict get $c x0] + $t * ([dict get $c cx] - [dict get $c x0]))}] \
          [expr {round([dict get $c y0] + $t * ([dict get $c cy] - [dict get $c y0]))}]
      }
    }
    if {!$open} {
      break
    }
    estimate_parasitics -placement
    set updated {}
    foreach c $clock_slew_candidates {
      if {[dict get $c chosen] eq ""} {
        set net [dict get $c net]
        set slew [expr {[dict get $c spef_slew] / [dict get $c est_slew] * max([clock_slew_worst_load $net], [clock_slew_worst_load [dict get $c in_net]])}]
        set shift [expr {[dict get $c spef_delay] / [dict get $c est_delay] * ([get_property [dict get $c probe] arrival_max_rise] - [dict get $c est_arrival])}]
        lassign [[dict get $c buffer] getLocation] x y
        puts [format "  %s %.2f of the way (%.1f, %.1f) um: predicted worst load slew %.1f ps, register clock shift %.1f ps" \
          [[dict get $c buffer] getName] $t [expr {$x / double($clock_slew_dbu)}] [expr {$y / double($clock_slew_dbu)}] $slew $shift]
        dict lappend c steps [list $x $y $slew $shift]
        if {$slew <= $clock_slew_target} {
          dict set c chosen [list $x $y $slew $shift]
        } elseif {![dict exists $c best] || $slew < [lindex [dict get $c best] 2]} {
          dict set c best [list $x $y $slew $shift]
        }
      }
      lappend updated $c
    }
    set clock_slew_candidates $updated
  }
  foreach c $clock_slew_candidates {
    set buffer [dict get $c buffer]
    $buffer setLocation [dict get $c x0] [dict get $c y0]
    if {[dict get $c chosen] eq ""} {
      # no point reaches the target: the point of the lowest predicted slew, if that is under the limit
      if {![dict exists $c best] || [lindex [dict get $c best] 2] > $clock_slew_limit} {
        utl::error FLW 445 "No place on the line from [$buffer getName] to its loads brings its slew under $clock_slew_limit ps."
      }
      dict set c chosen [dict get $c best]
      puts [format "Clock slew: no place on the line from %s reaches %.0f ps; the lowest predicted slew is %.1f ps" \
        [$buffer getName] $clock_slew_target [lindex [dict get $c best] 2]]
    }
    lassign [dict get $c chosen] x y slew shift
    if {[dict get $c setup_in] < -$shift + $clock_slew_setup_margin} {
      # the farthest point whose shift the setup into the subtree allows, if its slew is under the limit
      set allowed ""
      foreach step [dict get $c steps] {
        if {[dict get $c setup_in] >= -[lindex $step 3] + $clock_slew_setup_margin && [lindex $step 2] <= $clock_slew_limit} {
          set allowed $step
        }
      }
      if {$allowed eq ""} {
        utl::error FLW 449 "Setup into the registers of [[dict get $c net] getName] ([dict get $c setup_in] ps) does not allow a shift of $shift ps."
      }
      puts [format "Clock slew: setup into the registers of %s (%.1f ps) allows no shift of %.1f ps; moved to the point of %.1f ps of shift, %.1f ps of predicted slew" \
        [[dict get $c net] getName] [dict get $c setup_in] $shift [lindex $allowed 3] [lindex $allowed 2]]
      dict set c chosen $allowed
      lassign $allowed x y slew shift
    }
    lappend clock_slew_moves [list $buffer [dict get $c net] [dict get $c in_net] [dict get $c subtree] {*}[dict get $c chosen]]
  }
}

if {[llength $clock_slew_moves]} {
  # Back to the extraction for the hold protection (no cell has moved yet)
  source $::env(PLATFORM_DIR)/setRC.tcl
  clock_slew_read_spef
  set delay_cells $::env(ECO_DELAY_CELLS)
  unset_dont_use [get_lib_cells $delay_cells]
  set before [dict create]
  foreach inst [$clock_slew_block getInsts] {
    dict set before [$inst getName] 1
  }
  set cells_added 0
  set protected 0
  set short 0
  set negative 0
  foreach move $clock_slew_moves {
    lassign $move buffer net in_net subtree x y slew shift
    set need [expr {-$shift + $clock_slew_hold_margin}]
    set from {}
    dict for {name iterm} $subtree {
      lappend from [clock_slew_sta_pin $iterm]
    }
    set ends {}
    foreach path [find_timing_paths -path_delay min -from $from -group_path_count 100000 -endpoint_path_count 1 -slack_max $need] {
      set end [get_property $path endpoint]
      set end_name [get_full_name $end]
      # an endpoint inside the subtree moves with its launch
      set end_inst [file dirname $end_name]
      if {[dict exists $subtree [string map {[ \\[ ] \\]} $end_inst]] || [dict exists $subtree $end_inst]} {
        continue
      }
      lappend ends [list $end_name [get_property $path slack]]
    }
    puts [format "Clock slew: %d endpoints outside the subtree of %s with hold slack under %.1f ps (shift %.1f ps plus margin %.1f ps)" \
      [llength $ends] [$net getName] $need [expr {-$shift}] $clock_slew_hold_margin]
    foreach entry $ends {
      lassign $entry end_name slack
      if {[llength [get_ports -quiet $end_name]]} {
        # an output port: no delay cell goes there, so its miss is counted
        if {$slack < $need} {
          incr short
        }
        puts [format "  %s (output): hold %.1f ps, no delay cell" $end_name $slack]
        continue
      }
      set end [get_pins $end_name]
      set placed 0
      set now $slack
      while {1} {
        # the worst hold path from the subtree to this endpoint, and its first input pin after the
        # launching register: a delay cell there delays only paths that the subtree launches, whose
        # setup gains the shift
        set worst_path ""
        foreach path [find_timing_paths -path_delay min -from $from -to $end -group_path_count 1 -endpoint_path_count 1] {
          set worst_path $path
        }
        if {$worst_path eq ""} {
          utl::error FLW 447 "No hold path from the subtree of [$net getName] to $end_name."
        }
        set now [get_property $worst_path slack]
        if {$now >= $need || $placed >= 6} {
          break
        }
        set inputs {}
        foreach path_pin [[$worst_path path] pins] {
          if {[regexp {/(CLK|clk)$} [get_full_name $path_pin]]} {
            break
          }
          if {[get_property $path_pin direction] eq "input"} {
            lappend inputs $path_pin
          }
        }
        if {![llength $inputs]} {
          break
        }
        set pin [lindex $inputs end]
        set name [get_full_name [insert_buffer -buffer_cell [lindex $delay_cells end] -load_pins $pin \
          -buffer_name clock_slew_hold_ -net_name clock_slew_hold_net_]]
        set size [expr {[llength $delay_cells] - 1}]
        while {[get_property $pin slack_max] < $clock_slew_setup_margin && $size > 0} {
          incr size -1
          replace_cell $name [lindex $delay_cells $size]
        }
        if {[get_property $pin slack_max] < $clock_slew_setup_margin} {
          # undo: the delay cell's loads go back to its input net
          set cell [$clock_slew_block findInst $name]
          set in [[$cell findITerm A] getNet]
          set out [[$cell findITerm Y] getNet]
          foreach iterm [$out getITerms] {
            if {[$iterm getInst] ne $cell} {
              $iterm disconnect
              $iterm connect $in
            }
          }
          odb::dbInst_destroy $cell
          odb::dbNet_destroy $out
          break
        }
        incr placed
        incr cells_added
      }
      if {$placed} {
        incr protected
      }
      if {$now < $need} {
        incr short
      }
      if {$now < -$shift} {
        incr negative
      }
      puts [format "  %s: hold from the subtree %.1f ps, %d delay cells, now %.1f ps before the shift" $end_name $slack $placed $now]
    }
  }
  set_dont_use [get_lib_cells $delay_cells]
  puts "Clock slew: $cells_added delay cells on $protected endpoints; $short endpoints still under the shift plus the margin, $negative under the shift"
  if {$negative} {
    utl::error FLW 448 "$negative hold endpoints would miss hold once the clock moves earlier."
  }

  # Move the buffers and legalize them and the new cells with every other cell locked
  set locked {}
  foreach inst [$clock_slew_block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  foreach move $clock_slew_moves {
    lassign $move buffer net in_net subtree x y slew shift
    $buffer setPlacementStatus PLACED
    $buffer setLocation $x $y
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach move $clock_slew_moves {
    lassign $move buffer net in_net subtree x y slew shift
    lassign [$buffer getLocation] lx ly
    puts [format "Clock slew: %s moved to (%.1f, %.1f) um (asked (%.1f, %.1f) um), predicted worst load slew %.1f ps, register clock shift %.1f ps" \
      [$buffer getName] [expr {$lx / double($clock_slew_dbu)}] [expr {$ly / double($clock_slew_dbu)}] \
      [expr {$x / double($clock_slew_dbu)}] [expr {$y / double($clock_slew_dbu)}] $slew $shift]
    dict set clock_slew_nets [$net getName] $net
    dict set clock_slew_nets [$in_net getName] $in_net
  }
  # The nets of the new cells
  foreach inst [$clock_slew_block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        set n [$iterm getNet]
        if {$n ne "NULL" && ![$n isSpecial]} {
          dict set clock_slew_nets [$n getName] $n
        }
      }
    }
  }
}
