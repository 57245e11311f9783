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
# A level net whose subtree holds a port register more than CLOCK_PORT_SKEW_TARGET (ps) after the mean
# flop clock arrival, at a corner of the flow, is moved the same way, to the first point where that
# register is predicted within the target at every corner (see "Port registers late on the mean
# flop clock arrival" below).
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

# Port registers late on the mean flop clock arrival
# Sign-off holds every register on a port path within 5% of the period (55.55 ps) of the mean clock
# arrival of all flops, at every corner. Run 21's sign-off read the R channel's input registers on
# four leaves at the east end of one level net of the read gate's tree (clknet_2_3__leaf of
# u_axi_master.read_clk, driven from (89.0, 281.9) um to leaves at x 100 to 151 um, y 310 to 315 um)
# 50 to 58.5 ps after the mean at SS (45.6 ps at FF), while that net's slew was under
# CLOCK_SLEW_LIMIT. A level net (as above) whose subtree holds a port register later than the mean by
# more than CLOCK_PORT_SKEW_TARGET (ps) at a corner of the flow is moved in the same way, to the
# first point where that register's predicted offset at every corner is at most the target; a
# net already over the slew limit must meet both.
set clock_port_target $::env(CLOCK_PORT_SKEW_TARGET)
# The clock arrival (ps) at a timer pin at one corner of the session
proc clock_port_arrival {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  set found ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ (\S+) \^max \S+ \^ \(clock prop\)} [$path tag] -> path_corner] && $path_corner eq $corner} {
      set found [expr {[$path arrival] * 1e12}]
    }
  }
  $paths finish
  if {$found eq ""} {
    utl::error FLW 450 "No $corner rising clock arrival at [get_full_name $pin]."
  }
  return $found
}
# Port registers: every register that a data input port reaches or that reaches an output port,
# as the tree stage counts them (flow/clock_repair.tcl)
set clock_port_skip [concat [get_ports -quiet scan_enable] [get_ports -quiet scan_in*] [get_ports -quiet clk]]
set clock_port_inputs {}
foreach port [all_inputs] {
  if {[lsearch -exact $clock_port_skip $port] < 0} {
    lappend clock_port_inputs $port
  }
}
set clock_port_outputs {}
foreach port [all_outputs] {
  if {![string match scan_out* [get_full_name $port]]} {
    lappend clock_port_outputs $port
  }
}
set clock_port_registers [dict create]
foreach cell [get_fanout -from $clock_port_inputs -endpoints_only -only_cells -flat -trace_arcs enabled] {
  dict set clock_port_registers [get_full_name $cell] 1
}
foreach pin [get_fanin -to $clock_port_outputs -startpoints_only -flat -trace_arcs enabled] {
  dict set clock_port_registers [get_full_name [get_cells -of_objects $pin]] 1
}
# the mean flop arrival and each port register's offset from it, at each corner (the path
# iterator reads arrivals only once timing is updated)
sta::find_timing -full_update
set clock_port_mean [dict create]
set clock_port_offsets [dict create]
set clock_port_pin_of [dict create]
foreach corner $::env(CORNERS) {
  set sum 0.0
  set count 0
  set arrivals [dict create]
  foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {![string match *DF* [get_property $cell ref_name]]} {
      continue
    }
    set arrival [clock_port_arrival $pin $corner]
    set sum [expr {$sum + $arrival}]
    incr count
    if {[dict exists $clock_port_registers [get_full_name $cell]]} {
      dict set arrivals [get_full_name $pin] $arrival
      dict set clock_port_pin_of [get_full_name $pin] $pin
    }
  }
  set mean [expr {$sum / $count}]
  dict set clock_port_mean $corner $mean
  dict for {name arrival} $arrivals {
    dict set clock_port_offsets $name $corner [expr {$arrival - $mean}]
  }
  puts [format "Clock port skew: %d flops, mean clock arrival %.1f ps at %s; %d port registers" $count $mean $corner [dict size $arrivals]]
}
# the late port registers, by the level net above their leaf
set clock_port_nets [dict create]
set clock_port_worst 0.0
dict for {name offsets} $clock_port_offsets {
  set late [tcl::mathfunc::max {*}[dict values $offsets]]
  set clock_port_worst [expr {max($clock_port_worst, abs($late), abs([tcl::mathfunc::min {*}[dict values $offsets]]))}]
  if {$late <= $clock_port_target} {
    continue
  }
  set pin [dict get $clock_port_pin_of $name]
  set iterm [[sta::sta_to_db_inst [get_cells -of_objects $pin]] findITerm CLK]
  set level NULL
  set branch [$iterm getNet]
  for {set depth 0} {$depth < 12 && $branch ne "NULL"} {incr depth} {
    if {[clock_slew_level_net $branch]} {
      set level $branch
      break
    }
    set driver [clock_slew_driver $branch]
    if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
      break
    }
    set branch [[[$driver getInst] findITerm A] getNet]
  }
  if {$level eq "NULL"} {
    puts [format "Clock port skew: %s %+.1f ps, no level net of the tree above it, left as it is" $name $late]
    continue
  }
  set key [$level getName]
  if {![dict exists $clock_port_nets $key] || $late > [dict get $clock_port_nets $key late]} {
    dict set clock_port_nets $key [dict create net $level pin $pin name $name late $late offsets $offsets]
  }
}
puts [format "Clock port skew: worst port register %.1f ps off the mean; %d level nets hold port registers over %.0f ps" \
  $clock_port_worst [dict size $clock_port_nets] $clock_port_target]
# A net below a net over the slew limit (through buffers and clock gates) moves with that net's move
# and is left as it is here: all nets are stepped at once and each stops at its own target, so two
# moves on one path would each count only their own shift. In run 20's database the W queue head
# gate's level net (moved 22 ps earlier, the head register mended at every corner in run 21) lies
# above the head register's level nets.
proc clock_port_above {net} {
  set above {}
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    set driver [clock_slew_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
    if {$net ne "NULL"} {
      lappend above [$net getName]
    }
  }
  return $above
}
set slew_names [lmap net $found {$net getName}]
dict for {key entry} $clock_port_nets {
  set offsets_text [join [lmap {corner offset} [dict get $entry offsets] {format "%+.1f ps (%s)" $offset $corner}] ", "]
  set net [dict get $entry net]
  set under ""
  foreach name [clock_port_above $net] {
    if {[lsearch -exact $slew_names $name] >= 0} {
      set under $name
      break
    }
  }
  if {$under ne ""} {
    puts [format "Clock port skew: %s, worst %s at %s, lies below %s, which is moved for its slew; left to that move" \
      $key [dict get $entry name] $offsets_text $under]
    dict unset clock_port_nets $key
    continue
  }
  puts [format "Clock port skew: %s, worst %s at %s" $key [dict get $entry name] $offsets_text]
  if {[lsearch -exact $found $net] < 0} {
    lappend found $net
  }
}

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
  # a net with late port registers is judged at its latest one: its offsets at each corner, and the
  # extraction's delay from the driver's input to it at each corner, which scales the shift read on
  # the estimate (timed at the slow corner) to the others
  set port_entry ""
  set port_delays [dict create]
  if {[dict exists $clock_port_nets [$net getName]]} {
    set port_entry [dict get $clock_port_nets [$net getName]]
    set probe [dict get $port_entry pin]
    foreach corner $::env(CORNERS) {
      dict set port_delays $corner [expr {[clock_port_arrival $probe $corner] - [clock_port_arrival $driver_input $corner]}]
    }
  }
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
    spef_slew $spef_slew spef_delay $spef_delay setup_in $setup_in \
    slew_kind [expr {$spef_slew > $clock_slew_limit}] port_entry $port_entry port_delays $port_delays]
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
        # the latest port register's predicted offset, the worst over the corners
        set port_late ""
        if {[dict get $c port_entry] ne ""} {
          set first [lindex $::env(CORNERS) 0]
          set port_late -inf
          dict for {corner offset} [dict get $c port_entry offsets] {
            set scale [expr {[dict get $c port_delays $corner] / [dict get $c port_delays $first]}]
            set port_late [expr {max($port_late, $offset + $shift * $scale)}]
          }
        }
        puts [format "  %s %.2f of the way (%.1f, %.1f) um: predicted worst load slew %.1f ps, register clock shift %.1f ps%s" \
          [[dict get $c buffer] getName] $t [expr {$x / double($clock_slew_dbu)}] [expr {$y / double($clock_slew_dbu)}] $slew $shift \
          [expr {$port_late eq "" ? "" : [format ", latest port register %+.1f ps" $port_late]}]]
        dict lappend c steps [list $x $y $slew $shift $port_late]
        set slew_met [expr {[dict get $c slew_kind] ? $slew <= $clock_slew_target : $slew <= $clock_slew_limit}]
        set port_met [expr {$port_late eq "" || $port_late <= $clock_port_target}]
        if {$slew_met && $port_met} {
          dict set c chosen [list $x $y $slew $shift $port_late]
        } elseif {[dict get $c slew_kind]} {
          if {![dict exists $c best] || $slew < [lindex [dict get $c best] 2]} {
            dict set c best [list $x $y $slew $shift $port_late]
          }
        } elseif {$slew <= $clock_slew_limit && (![dict exists $c best] || $port_late < [lindex [dict get $c best] 4])} {
          dict set c best [list $x $y $slew $shift $port_late]
        }
      }
      lappend updated $c
    }
    set clock_slew_candidates $updated
  }
  foreach c $clock_slew_candidates {
    set buffer [dict get $c buffer]
    $buffer setLocation [dict get $c x0] [dict get $c y0]
    if {[dict get $c chosen] eq "" && ![dict get $c slew_kind]} {
      # a net moved only for its port registers: the point of the earliest predicted port register,
      # if that gains at least 5 ps; else the net stays
      set late [dict get $c port_entry late]
      if {![dict exists $c best] || [lindex [dict get $c best] 4] > $late - 5.0} {
        puts [format "Clock port skew: no place on the line from %s brings its latest port register (%+.1f ps) 5 ps nearer the mean; left as it is" \
          [$buffer getName] $late]
        continue
      }
      dict set c chosen [dict get $c best]
      puts [format "Clock port skew: no place on the line from %s reaches %.0f ps; the earliest predicted port register is %+.1f ps" \
        [$buffer getName] $clock_port_target [lindex [dict get $c best] 4]]
    }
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
      if {$allowed eq "" && ![dict get $c slew_kind]} {
        puts [format "Clock port skew: setup into the registers of %s (%.1f ps) allows no shift; left as it is" \
          [[dict get $c net] getName] [dict get $c setup_in]]
        continue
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
