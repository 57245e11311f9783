# Moquegua-MCT clock tree completion and repair

set block [ord::get_db_block]

# Whether a clock net reaches a flip-flop's clock pin
# In run 5's first tree a net near the root that fed only two clock gates, through a long-wire repair buffer, passed for a leaf, and a fakeram hung on it arrived 200 ps before the flops.
proc clock_drives_flops {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match *DF* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Find the leaf nets of the ungated tree
# A leaf net is driven by a tree buffer and reaches no further buffer. Clock gates are not followed, because the macros run on the free clock.
proc clock_leaves {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set children {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set out [$inst findITerm Y]
        if {[$out getNet] ne "NULL"} {
          lappend children [$out getNet]
        }
      }
    }
    if {[llength $children]} {
      lappend pending {*}$children
    } elseif {[$net getName] ne [$root getName] && [clock_drives_flops $net]} {
      lappend leaves $net
    }
  }
  return $leaves
}

# The pin that drives a net
proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The root of the buffer tree that a clock net belongs to: the clock port's net or a clock gate's output
proc clock_root {net} {
  while {1} {
    set driver [clock_driver $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# The leaf net of a root whose driver lies nearest to a point, among those with fewer than the
# given number of sinks added here
set ::leaf_cache [dict create]
set ::leaf_added [dict create]
proc nearest_leaf {root x y {limit 1000}} {
  if {![dict exists $::leaf_cache [$root getName]]} {
    dict set ::leaf_cache [$root getName] [clock_leaves $root]
  }
  set best NULL
  set best_distance inf
  foreach leaf [dict get $::leaf_cache [$root getName]] {
    if {[dict exists $::leaf_added [$leaf getName]] && [dict get $::leaf_added [$leaf getName]] >= $limit} {
      continue
    }
    lassign [[[clock_driver $leaf] getInst] getLocation] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

# A buffer beside a leaf buffer, driven from the same parent net, so that its sinks keep the depth
# of the leaf's; it is placed at the given point and legalized with the rest.
set ::tree_buffers 0
proc sibling_buffer {leaf x y prefix} {
  set block [ord::get_db_block]
  set leaf_buffer [[clock_driver $leaf] getInst]
  set parent [[$leaf_buffer findITerm A] getNet]
  set name "${prefix}_$::tree_buffers"
  incr ::tree_buffers
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] $name]
  set net [odb::dbNet_create $block "clknet_$name"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  $buffer setSourceType TIMING
  return $net
}

# Hang each macro clock pin on a buffer of its own beside the nearest leaf
# Run 6's two pins over the clock slew limit (62.9 ps at TT, load-ID free list) and run 8's first
# tree (89.9 ps at SS on the estimate) were flops on the leaves that also took a register file's
# two clock pins. A sibling of the nearest leaf buffer gives each macro the flops' buffer depth
# without loading their leaf. A register file's read and write clocks share one buffer.
set macro_buffers [dict create]
set core [$block getCoreArea]
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name net_name
  set root [$block findNet $net_name]
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  if {![dict exists $macro_buffers $inst_name]} {
    lassign [$iterm getAvgXY] found x y
    lassign [nearest_leaf $root $x $y] leaf distance
    if {$leaf eq "NULL"} {
      utl::error FLW 402 "No leaf net of $net_name for $inst_name/$pin_name."
    }
    # the buffer goes just off the macro's edge on the side of the pin
    set box [$inst getBBox]
    set bx [expr {abs($x - [$box xMin]) < abs($x - [$box xMax]) ? [$box xMin] - 3000 : [$box xMax] + 1000}]
    set bx [expr {min(max($bx, [$core xMin]), [$core xMax] - 3000)}]
    dict set macro_buffers $inst_name [sibling_buffer $leaf $bx $y clkbuf_macro]
    puts [format "  %s: buffer beside %s, %.1f um from the pin" $inst_name [$leaf getName] \
      [expr {$distance / double([$block getDefUnits])}]]
  }
  $iterm connect [dict get $macro_buffers $inst_name]
  puts "  $inst_name/$pin_name on [[dict get $macro_buffers $inst_name] getName]"
}

# Move flops off the tree's trunk
# The tree builder hangs a lone register straight on a branch net of its H-tree, which runs up to
# 120 um: run 7's worst clock pin read 249.1 ps at TT there, and run 8's first tree had four such
# flops (up to 234 ps at SS on the estimate). Each goes to the nearest leaf of its own root, so a
# gated register stays behind its gate.
set trunk_flops {}
set queue [list [[$block findBTerm clk] getNet]]
while {[llength $queue]} {
  set queue [lassign $queue net]
  set buffers 0
  set flops {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      # the tree builder's dummy loads are buffers with no output net
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        incr buffers
        lappend queue $output
      }
    } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend queue [[$inst findITerm GCLK] getNet]
    } elseif {[string match *DF* $master]} {
      lappend flops $iterm
    }
  }
  if {$buffers} {
    foreach iterm $flops {
      lappend trunk_flops [list $iterm $net]
    }
  }
}
foreach entry $trunk_flops {
  lassign $entry iterm net
  lassign [$iterm getAvgXY] found x y
  lassign [nearest_leaf [clock_root $net] $x $y 2] leaf distance
  if {$leaf eq "NULL"} {
    utl::error FLW 403 "No leaf net under the root of [$net getName] for [[$iterm getInst] getName]."
  }
  $iterm connect $leaf
  dict incr ::leaf_added [$leaf getName]
  puts [format "  %s moved from the trunk net %s to %s, %.1f um from its driver" [[$iterm getInst] getName] \
    [$net getName] [$leaf getName] [expr {$distance / double([$block getDefUnits])}]]
}
puts "Moved [llength $trunk_flops] flops off the trunk"

# Split the leaves whose sinks' clock slew is over the bound on the platform's clock wire estimate
# The flow's own estimate puts clock wires on M5, but leaves run on M2 and M3, and run 7's slowest
# leaf pins at sign-off matched the platform's estimate. Each slow leaf gives the half of its sinks
# that lies further along its longer side to a sibling buffer, in up to three rounds.
set leaf_slew_bound $::env(CTS_LEAF_SLEW)
source $::env(PLATFORM_DIR)/setRC.tcl
for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -placement
  set slow_leaves [dict create]
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] <= $leaf_slew_bound} {
      continue
    }
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    set driver [clock_driver $net]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      dict set slow_leaves [$net getName] $net
    }
  }
  puts "Round $round: [dict size $slow_leaves] leaf nets with a clock pin over $leaf_slew_bound ps at SS"
  if {![dict size $slow_leaves]} {
    break
  }
  dict for {name net} $slow_leaves {
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
          lassign [[$iterm getInst] getLocation] x y
        }
        lappend sinks [list $iterm $x $y]
      }
    }
    if {[llength $sinks] < 2} {
      puts "  $name has one sink and is left as it is"
      continue
    }
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    lassign [[[clock_driver $net] getInst] getLocation] dx dy
    set sinks [lsort -integer -index $axis $sinks]
    # the half away from the driver moves
    set half [expr {[llength $sinks] / 2}]
    set driver_coordinate [expr {$axis == 1 ? $dx : $dy}]
    set low [lrange $sinks 0 [expr {$half - 1}]]
    set high [lrange $sinks $half end]
    set low_mean [expr {[tcl::mathop::+ {*}[lmap sink $low {lindex $sink $axis}]] / double([llength $low])}]
    set high_mean [expr {[tcl::mathop::+ {*}[lmap sink $high {lindex $sink $axis}]] / double([llength $high])}]
    if {abs($low_mean - $driver_coordinate) > abs($high_mean - $driver_coordinate)} {
      set moving $low
    } else {
      set moving $high
    }
    set cx [expr {[tcl::mathop::+ {*}[lmap sink $moving {lindex $sink 1}]] / double([llength $moving])}]
    set cy [expr {[tcl::mathop::+ {*}[lmap sink $moving {lindex $sink 2}]] / double([llength $moving])}]
    set sibling [sibling_buffer $net $cx $cy clkbuf_split]
    foreach sink $moving {
      [lindex $sink 0] connect $sibling
    }
    puts [format "  %s: %d of %d sinks to %s" $name [llength $moving] [llength $sinks] [$sibling getName]]
  }
}
estimate_parasitics -placement
set worst 0.0
foreach pin [all_registers -clock_pins] {
  set worst [expr {max($worst, [get_property $pin slew_max])}]
}
puts [format "Worst register clock pin slew at SS on the platform's estimate: %.1f ps; %d tree buffers added" $worst $::tree_buffers]
set_wire_rc -clock -layer M5

# Restitch the scan chains leaf by leaf
# See scan_restitch.tcl: neighbours on a chain then share a leaf, so shift paths need few hold cells.
source $::env(SCAN_RESTITCH_TCL)

# Read the constraints again
# Port budgets count from the mean clock arrival, which exists only now that the tree is built.
set ::clock_tree_built 1
source $::env(MCT_SDC)
set_propagated_clock [all_clocks]

# Leave the scan enable's setup to the shift mode
# The functional mode holds scan_enable at 0 and the shift mode times it at 10 ns, so only its hold and the shift paths matter here.
set_false_path -setup -from [get_ports scan_enable]
estimate_parasitics -placement

# Free the delay cells for hold repair
# The platform bars every xp cell, the HB delay cells too, and BUFx2 alone gives about 10 ps a cell at FF, so the misses of the gated branches against the free tree took over 15,000 buffers and still stalled.
set delay_cells [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
unset_dont_use $delay_cells

# Repair setup and hold on the built tree
repair_timing_helper

# Mend the hold misses that repair leaves
# repair_timing stops on some endpoints (RSZ-0064), scan inputs from the ports among them, so each gets delay cells on its own pin, as many as its slack needs and its setup slack allows.
set margin $::env(HOLD_SLACK_MARGIN)
set cell_delay 25.0
set mended 0
set skipped 0
set misses {}
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
  lappend misses [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
puts "[llength $misses] endpoints are within the hold margin after repair"
foreach miss $misses {
  lassign $miss pin_name slack
  # an output port's hold is its output budget, which takes no delay cell here
  if {[get_pins -quiet $pin_name] eq ""} {
    incr skipped
    continue
  }
  set count [expr {int(ceil(($margin - $slack) / $cell_delay))}]
  set setup [find_timing_paths -path_delay max -to [get_pins $pin_name]]
  if {[llength $setup] && [get_property [lindex $setup 0] slack] < 4 * $count * $cell_delay} {
    incr skipped
    continue
  }
  for {set i 0} {$i < $count} {incr i} {
    insert_buffer -buffer_cell HB4xp67_ASAP7_75t_L -load_pins [get_pins $pin_name] \
      -buffer_name hold_mend_$mended -net_name hold_mend_net_$mended
    incr mended
  }
}
puts "Inserted $mended delay cells, left $skipped endpoints for want of setup slack or a pin"
set_dont_use $delay_cells

detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns -min
