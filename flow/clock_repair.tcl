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
    puts [format "  %s: buffer beside %s, whose driver is %.1f um from the pin" $inst_name [$leaf getName] \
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

# Move the drivers of slow level nets toward their loads
# Runs 14 to 17 read 216 to 341 ps of slew at the routed extraction on the inputs of the leaf
# buffers of the level-3 nets of the park queue's seven gated trees, whose level-3 buffers the tree
# builder leaves at about (70, 67) um with their 15 leaf buffers around (18 to 28, 16 to 21) um.
# Those nets route on M4 and below, not on the M5 of the flow's clock estimate (185 to 207 ps on
# that estimate at run 13's tree); an estimate on M3 read 305 to 347 ps there, matched run 14's
# extraction of entry 2's net (475.7 against 474.4 ps of arrival at its worst leaf input), and put
# no other level net over 202 ps. Until run 18 the fill stage mended them on the routed database
# (flow/clock_slew_repair.tcl). Here each level net (a tree buffer driving tree buffers only) whose
# worst load pin reads over CTS_LEVEL_SLEW (ps) on an estimate with clock wires on
# CTS_LEVEL_ESTIMATE_LAYER has its driving buffer moved along the line to its loads' centroid, in
# steps of a twentieth, to the first point where the worst load pin of the net and of the buffer's
# input net reads at most CTS_LEVEL_SLEW_TARGET (ps) on that estimate. The move is legalized with
# the rest, and the port-register step and timing repair below see its clock shift.
proc level_net {net} {
  set driver [clock_driver $net]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    return 0
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
      if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        return 0
      }
    }
  }
  return [expr {$loads > 0}]
}
proc worst_load_slew {net} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction == input"] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}
set level_bound $::env(CTS_LEVEL_SLEW)
set level_target $::env(CTS_LEVEL_SLEW_TARGET)
set_wire_rc -clock -layer $::env(CTS_LEVEL_ESTIMATE_LAYER)
estimate_parasitics -placement
set level_moves {}
set level_count 0
set level_worst 0.0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![level_net $net]} {
    continue
  }
  incr level_count
  set slew [worst_load_slew $net]
  set level_worst [expr {max($level_worst, $slew)}]
  if {$slew <= $level_bound} {
    continue
  }
  set buffer [[clock_driver $net] getInst]
  set in_net [[$buffer findITerm A] getNet]
  set sx 0.0
  set sy 0.0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
      incr loads
    }
  }
  lassign [$buffer getLocation] x0 y0
  lappend level_moves [dict create buffer $buffer net $net in_net $in_net x0 $x0 y0 $y0 \
    cx [expr {$sx / $loads}] cy [expr {$sy / $loads}] slew $slew chosen ""]
}
puts [format "%d level nets of the tree, worst load pin %.1f ps on the %s estimate; %d over %.0f ps" \
  $level_count $level_worst $::env(CTS_LEVEL_ESTIMATE_LAYER) [llength $level_moves] $level_bound]
for {set step 1} {$step <= 20 && [llength $level_moves]} {incr step} {
  set t [expr {$step / 20.0}]
  set open 0
  foreach move $level_moves {
    if {[dict get $move chosen] eq ""} {
      incr open
      [dict get $move buffer] setLocation [expr {round([dict get $move x0] + $t * ([dict get $move cx] - [dict get $move x0]))}] \
        [expr {round([dict get $move y0] + $t * ([dict get $move cy] - [dict get $move y0]))}]
    }
  }
  if {!$open} {
    break
  }
  estimate_parasitics -placement
  set updated {}
  foreach move $level_moves {
    if {[dict get $move chosen] eq ""} {
      set slew [expr {max([worst_load_slew [dict get $move net]], [worst_load_slew [dict get $move in_net]])}]
      if {$slew <= $level_target} {
        dict set move chosen [list $t $slew]
      }
    }
    lappend updated $move
  }
  set level_moves $updated
}
set dbu [expr {double([$block getDefUnits])}]
foreach move $level_moves {
  set buffer [dict get $move buffer]
  if {[dict get $move chosen] eq ""} {
    utl::error FLW 405 "No place on the line from [$buffer getName] to its loads brings its slew to $level_target ps."
  }
  lassign [dict get $move chosen] t slew
  lassign [$buffer getLocation] x y
  puts [format "  %s: %.1f ps, moved %.2f of the way from (%.1f, %.1f) to (%.1f, %.1f) um toward its loads, now %.1f ps" \
    [$buffer getName] [dict get $move slew] $t [expr {[dict get $move x0] / $dbu}] [expr {[dict get $move y0] / $dbu}] \
    [expr {$x / $dbu}] [expr {$y / $dbu}] $slew]
}
set_wire_rc -clock -layer M5

# Restitch the scan chains leaf by leaf
# See scan_restitch.tcl: neighbours on a chain then share a leaf, so shift paths need few hold cells.
source $::env(SCAN_RESTITCH_TCL)

# Read the constraints again
# Port budgets count from the mean clock arrival, which exists only now that the tree is built.
set ::clock_tree_built 1
source $::env(MCT_SDC)
set_propagated_clock [all_clocks]

# Bring the port registers to the mean arrival
# Sign-off holds every register of a port within 5% of the period (55.5 ps) of the mean arrival of
# all flops. In run 8's first tree, 13 input_q registers on two leaves of the input gate's tree,
# behind two long-wire buffers, arrived 84 to 88 ps after that mean at SS. A port register further
# than CTS_PORT_SKEW from the mean moves to the nearest leaf of its own root whose registers arrive
# within half that bound, at most three registers a leaf.
proc slow_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set found ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ (\S+) \^max \S+ \^ \(clock prop\)} [$path tag] -> corner] && $corner eq "slow"} {
      set found [expr {[$path arrival] * 1e12}]
    }
  }
  $paths finish
  return $found
}
set port_bound $::env(CTS_PORT_SKEW)
estimate_parasitics -placement
sta::find_timing -full_update
set flop_arrivals {}
set ::arrival_of [dict create]
foreach pin [all_registers -clock_pins] {
  if {![string match *DF* [[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] getName]]} {
    continue
  }
  set arrival [slow_arrival $pin]
  if {$arrival eq ""} {
    utl::error FLW 404 "No slow rising clock arrival at [get_full_name $pin]."
  }
  lappend flop_arrivals $arrival
  dict set ::arrival_of [get_full_name $pin] $arrival
}
set mean_arrival [expr {[tcl::mathop::+ {*}$flop_arrivals] / double([llength $flop_arrivals])}]
set scan_ports [concat [get_ports -quiet scan_enable] [get_ports -quiet scan_in*] [get_ports -quiet clk]]
set port_inputs {}
foreach port [all_inputs] {
  if {[lsearch -exact $scan_ports $port] < 0} {
    lappend port_inputs $port
  }
}
set port_outputs {}
foreach port [all_outputs] {
  if {![string match scan_out* [get_full_name $port]]} {
    lappend port_outputs $port
  }
}
# each port register's clock pin, by name, with its database pin
set port_iterms [dict create]
foreach cell [get_fanout -from $port_inputs -endpoints_only -only_cells -flat -trace_arcs enabled] {
  set name "[get_full_name $cell]/CLK"
  if {[dict exists $::arrival_of $name]} {
    dict set port_iterms $name [[sta::sta_to_db_inst $cell] findITerm CLK]
  }
}
foreach pin [get_fanin -to $port_outputs -startpoints_only -flat -trace_arcs enabled] {
  set name [get_full_name $pin]
  if {[dict exists $::arrival_of $name]} {
    dict set port_iterms $name [[sta::sta_to_db_inst [get_cells -of_objects $pin]] findITerm CLK]
  }
}
set port_pins [lsort [dict keys $port_iterms]]
set ::leaf_mean [dict create]
proc leaf_mean_arrival {leaf} {
  if {![dict exists $::leaf_mean [$leaf getName]]} {
    set values {}
    foreach sink [$leaf getITerms] {
      set sink_name [string map {\\ {}} "[[$sink getInst] getName]/[[$sink getMTerm] getName]"]
      if {[dict exists $::arrival_of $sink_name]} {
        lappend values [dict get $::arrival_of $sink_name]
      }
    }
    dict set ::leaf_mean [$leaf getName] [expr {[llength $values] ? [tcl::mathop::+ {*}$values] / double([llength $values]) : "none"}]
  }
  return [dict get $::leaf_mean [$leaf getName]]
}
# the port registers off the bound, by their leaf
set late_groups [dict create]
set worst_before 0.0
foreach name $port_pins {
  set offset [expr {[dict get $::arrival_of $name] - $mean_arrival}]
  set worst_before [expr {max($worst_before, abs($offset))}]
  if {abs($offset) > $port_bound} {
    set iterm [dict get $port_iterms $name]
    dict lappend late_groups [[$iterm getNet] getName] [list $name $iterm $offset]
  }
}
# Each group goes to a new buffer amid it, hung on the net of its root's tree that predicts the
# arrival nearest the mean: the arrival at that net's nearest buffer input, plus one buffer's delay
# (CTS_PORT_BUFFER_DELAY) and its input wire from there (CTS_PORT_WIRE_DELAY ps a um), both at SS on
# the flow's estimate. Run 8's first tree: siblings of leaves at +17 to +18 ps, 46 to 55 um away,
# read up to +53.6 ps, 0.6 ps a um over the leaves.
set wire_delay $::env(CTS_PORT_WIRE_DELAY)
set buffer_delay $::env(CTS_PORT_BUFFER_DELAY)
# no input wire longer than CTS_PORT_MAX_WIRE um, about the tree's own longest branch
set max_wire [expr {$::env(CTS_PORT_MAX_WIRE) * [$block getDefUnits]}]
proc tree_nets {root} {
  set nets {}
  set queue [list $root]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set inputs {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set output [[$iterm getInst] findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend inputs $iterm
          lappend queue [$output getNet]
        }
      }
    }
    if {[llength $inputs]} {
      lappend nets [list $net $inputs]
    }
  }
  return $nets
}
set moved_ports 0
set new_port_buffers {}
dict for {net_name group} $late_groups {
  set net [$block findNet $net_name]
  set root [clock_root $net]
  set xs {}
  set ys {}
  foreach entry $group {
    lassign [[lindex $entry 1] getAvgXY] found x y
    if {!$found} {
      lassign [[[lindex $entry 1] getInst] getLocation] x y
    }
    lappend xs $x
    lappend ys $y
  }
  set cx [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
  set cy [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
  set best NULL
  set best_predicted inf
  foreach candidate [tree_nets $root] {
    lassign $candidate parent inputs
    set near NULL
    set near_distance inf
    foreach iterm $inputs {
      lassign [[$iterm getInst] getLocation] dx dy
      set distance [expr {abs($dx - $cx) + abs($dy - $cy)}]
      if {$distance < $near_distance} {
        set near $iterm
        set near_distance $distance
      }
    }
    if {$near_distance > $max_wire} {
      continue
    }
    set arrival [slow_arrival [get_pins [string map {\[ \\[ \] \\]} "[string map {\\ {}} [[$near getInst] getName]]/A"]]]
    if {$arrival eq ""} {
      continue
    }
    set predicted [expr {$arrival + $buffer_delay + $wire_delay * $near_distance / double([$block getDefUnits]) - $mean_arrival}]
    if {abs($predicted) < abs($best_predicted)} {
      set best $parent
      set best_predicted $predicted
      set best_distance $near_distance
    }
  }
  # a group goes only where at least 10 ps nearer the mean is predicted, if not within the bound
  set nearest_offset [tcl::mathfunc::min {*}[lmap entry $group {expr {abs([lindex $entry 2])}}]]
  if {$best eq "NULL" || abs($best_predicted) > $nearest_offset - 10.0} {
    puts "  [llength $group] port registers on $net_name: no net of [$root getName] within reach predicts a nearer arrival, left as they are"
    continue
  }
  set name "clkbuf_port_$::tree_buffers"
  incr ::tree_buffers
  set master [[[clock_driver $net] getInst] getMaster]
  set buffer [odb::dbInst_create $block $master $name]
  set buffer_net [odb::dbNet_create $block "clknet_$name"]
  $buffer_net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $buffer_net
  $buffer setLocation [expr {int($cx)}] [expr {int($cy)}]
  $buffer setPlacementStatus PLACED
  foreach entry $group {
    [lindex $entry 1] connect $buffer_net
    incr moved_ports
  }
  lappend new_port_buffers [list $buffer $buffer_net $net $group]
  puts [format "  %d port registers of %s (%+.1f to %+.1f ps) to %s on %s, %.1f um from its nearest buffer, predicted %+.1f ps" \
    [llength $group] $net_name [tcl::mathfunc::min {*}[lmap entry $group {lindex $entry 2}]] \
    [tcl::mathfunc::max {*}[lmap entry $group {lindex $entry 2}]] $name [$best getName] \
    [expr {$best_distance / double([$block getDefUnits])}] $best_predicted]
}
puts [format "Port registers: %d, worst %.1f ps off the mean arrival of %.1f ps at SS; %d moved" \
  [llength $port_pins] $worst_before $mean_arrival $moved_ports]
estimate_parasitics -placement
# Each moved group is measured again, and goes back to its leaf where it came no nearer the mean
# (the estimate of the new input wire is rough: run 8's tree read up to 49.7 ps where -28 to +15 ps
# were predicted).
if {$moved_ports} {
  sta::find_timing -full_update
  set worst_after 0.0
  set reverted 0
  foreach moved $new_port_buffers {
    lassign $moved buffer buffer_net old_net group
    set before 0.0
    set after 0.0
    foreach entry $group {
      set arrival [slow_arrival [get_pins [string map {\[ \\[ \] \\]} [lindex $entry 0]]]]
      set before [expr {max($before, abs([lindex $entry 2]))}]
      set after [expr {max($after, abs($arrival - $mean_arrival))}]
    }
    if {$after >= $before - 5.0} {
      foreach entry $group {
        [lindex $entry 1] connect $old_net
      }
      set name [$buffer getName]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $buffer_net
      incr reverted
      puts [format "  %s reverted: %.1f ps off the mean, against %.1f ps before" $name $after $before]
    } else {
      set worst_after [expr {max($worst_after, $after)}]
    }
  }
  puts [format "Moved port registers that stay now at most %.1f ps off the mean; %d groups reverted" $worst_after $reverted]
  estimate_parasitics -placement
}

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
