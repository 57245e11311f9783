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

# Hang each macro clock pin on the nearest leaf
# The pin then sees the same buffer depth as the registers around it.
set leaves {}
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name net_name
  set root [$block findNet $net_name]
  if {![dict exists $leaves $net_name]} {
    dict set leaves $net_name [clock_leaves $root]
    puts "Clock net $net_name has [llength [dict get $leaves $net_name]] leaf nets"
  }
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  lassign [$iterm getAvgXY] found x y
  set best $root
  set best_distance inf
  foreach leaf [dict get $leaves $net_name] {
    foreach driver [$leaf getITerms] {
      if {[$driver isOutputSignal]} {
        lassign [[$driver getInst] getLocation] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$distance < $best_distance} {
          set best $leaf
          set best_distance $distance
        }
      }
    }
  }
  $iterm connect $best
  puts [format "  %s/%s on %s, %.1f um from its driver" $inst_name $pin_name [$best getName] \
    [expr {$best_distance / double([$block getDefUnits])}]]
}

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
