# Moquegua-MCT timing ECO on the routed database
#
# Reads the detailed route (5_2_route_drt.odb), narrows the supply via stacks if they are not yet, extracts
# its parasitics and reads them for each corner, and mends the endpoints that miss hold or setup by less than the ECO margins: delay
# cells on the pin of each hold miss, and resizing alone (no new buffers) on setup misses. Only
# new and resized cells may move in legalization. The wires of every net whose pins changed or
# moved are destroyed and routed again, incrementally in global routing and then in detail, with
# the nets of the violations that the detailed router left.
# Writes 5_2_eco_edit.odb for the routing session (flow/eco_route.tcl); with nothing to mend it writes
# the routed database, with only the via stacks narrowed, as 5_2_route.odb. Run by make route through the flow's environment.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_drt.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Narrow the supply via stacks (a database routed before the stacks were narrowed ahead of routing)
source $::env(SUPPLY_VIAS_TCL)

set hold_margin $::env(ECO_HOLD_MARGIN)
set setup_margin $::env(ECO_SETUP_MARGIN)

# Parasitics of the routed wires, read for each corner
# One set of extraction rules serves both corners; reading it once leaves the fast corner's hold a few ps off.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_2_route_eco.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

proc eco_report {label} {
  puts "$label:"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
}
eco_report "Routed database"

# Nets in the router's remaining violations
# The router stops after its guide-tile iterations (DETAILED_ROUTE_END_ITERATION): in run 5 its
# stubborn-tile iteration outgrew the machine's memory with 50 violations left, all on M3 beside the
# supply stacks' pads. The nets named in its last report lose their wires here and are routed again
# within their guides, together with the ECO's own edits. make route deletes the report before the
# router starts, so a report here is the router's own; with none, its log must read no violations.
set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
set drc_nets [dict create]
set drc_markers 0
if {[file exists $drc_report]} {
  set stream [open $drc_report]
  while {[gets $stream line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      incr drc_markers
    }
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source [regexp -all -inline {\S+} $sources] {
        if {[regexp {^net:(.+)$} $source -> name]} {
          set net [$block findNet $name]
          if {$net eq "NULL"} {
            error "Net $name of the router's report is not in the database"
          }
          if {![$net isSpecial]} {
            dict set drc_nets $name $net
          }
        }
      }
    }
  }
  close $stream
} else {
  set route_log $::env(LOG_DIR)/5_2_route.log
  set stream [open $route_log]
  set counts [regexp -all -inline {Number of violations = (\d+)} [read $stream]]
  close $stream
  if {![llength $counts] || [lindex $counts end] != 0} {
    error "No violation report from the router, and its log ($route_log) does not end with none"
  }
}
puts "$drc_markers violations left by the router; [dict size $drc_nets] signal nets in them to route again"

# Endpoints inside the margins
# Each hold miss keeps the input pins of its worst path, from the endpoint back to the launching
# register, where a delay cell may go instead of on the endpoint.
set hold_misses {}
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $hold_margin] {
  set inputs {}
  foreach pin [[$path path] pins] {
    set name [get_full_name $pin]
    if {[regexp {/(CLK|clk)$} $name]} {
      break
    }
    if {[get_property $pin direction] eq "input"} {
      lappend inputs $name
    }
  }
  lappend hold_misses [list [get_full_name [get_property $path endpoint]] [get_property $path slack] $inputs]
}
set setup_misses [llength [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $setup_margin]]
puts "[llength $hold_misses] endpoints within the hold margin of $hold_margin ps, $setup_misses within the setup margin of $setup_margin ps"

# Flip-flop clock pins over the slew bound at SS
# Sign-off holds clock-pin slew to 60 ps at TT. In run 4's trial route 7 flops broke it (66.2 ps at
# TT), and the same pins read 79.8 to 86.7 ps at SS here, so the bound at SS is ECO_CLOCK_SLEW, below
# that ratio. The tree buffer that drives each such pin is upsized once.
set clock_slew_limit $::env(ECO_CLOCK_SLEW)
set slow_clock_pins {}
foreach inst [$block getInsts] {
  if {![string match *DF* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [get_pins -quiet "[$inst getName]/CLK"]
  if {$pin eq ""} {
    continue
  }
  set slew [get_property $pin slew_max]
  if {$slew > $clock_slew_limit} {
    lappend slow_clock_pins [list [$inst getName] $slew]
  }
}
puts "[llength $slow_clock_pins] flip-flop clock pins over $clock_slew_limit ps of slew at SS"
foreach entry [lrange [lsort -real -decreasing -index 1 $slow_clock_pins] 0 9] {
  puts [format "  %s/CLK %.1f ps" {*}$entry]
}

if {[env_var_exists_and_non_empty ECO_DRY_RUN]} {
  puts "ECO_DRY_RUN is set: stopping before any change"
  exit
}

if {![llength $hold_misses] && !$setup_misses && ![llength $slow_clock_pins] && ![dict size $drc_nets]} {
  puts "Nothing to mend: writing the routed database with its via stacks narrowed"
  orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
  exit
}

# Record every cell's master and place, to find what the edits touch
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

global_route -start_incremental

# Clock slew: upsize the tree buffer that drives each slow clock pin
set upsized {}
foreach entry $slow_clock_pins {
  set net [[[$block findInst [lindex $entry 0]] findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set master [[$driver getMaster] getName]
    if {[lsearch -exact $upsized [$driver getName]] >= 0} {
      continue
    }
    if {$master eq "BUFx12_ASAP7_75t_L"} {
      replace_cell [$driver getName] BUFx16f_ASAP7_75t_L
      lappend upsized [$driver getName]
    } else {
      puts "  [$net getName]: driver [$driver getName] is $master, left as it is"
    }
  }
}
puts "Clock slew: [llength $upsized] tree buffers upsized to BUFx16f"

# Hold: delay cells on each missing pin, checked one at a time
# A cell goes on the endpoint, and the hold slack there and the setup slack of the cell's pin are read
# again. A cell that takes setup below its margin is swapped for the next smaller delay cell, and taken
# out if even HB1 does; the next pin back along the worst hold path is then tried, where the short path
# no longer shares the setup-critical one (a mux's data input rather than its output). Cells are added
# while hold is short and setup allows, at most six an endpoint. In run 5's tree stage the fixed rule
# (HB4 cells on the endpoint where setup had four times their FF delay) left 244 endpoints alone.
set delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
unset_dont_use [get_lib_cells $delay_cells]

proc eco_undo_buffer {block name} {
  set buffer [$block findInst $name]
  set in_net [[$buffer findITerm A] getNet]
  set out_net [[$buffer findITerm Y] getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] ne $buffer} {
      $iterm disconnect
      $iterm connect $in_net
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $out_net
}

set mended 0
set skipped 0
set short 0
set upstream 0
foreach miss $hold_misses {
  lassign $miss pin_name slack inputs
  set endpoint [get_pins -quiet $pin_name]
  if {$endpoint eq ""} {
    # an output port; its miss stands
    incr skipped
    continue
  }
  set placed 0
  # from the endpoint back along the path, as far as setup allows
  foreach candidate $inputs {
    if {[get_property $endpoint slack_min] >= $hold_margin || $placed >= 6} {
      break
    }
    set pin [get_pins -quiet $candidate]
    if {$pin eq ""} {
      continue
    }
    while {$placed < 6 && [get_property $endpoint slack_min] < $hold_margin} {
      # insert_buffer appends a number to the names it is given
      set name [get_full_name [insert_buffer -buffer_cell [lindex $delay_cells end] -load_pins $pin \
        -buffer_name eco_hold_ -net_name eco_hold_net_]]
      incr mended
      set size [expr {[llength $delay_cells] - 1}]
      while {[get_property $pin slack_max] < $setup_margin && $size > 0} {
        incr size -1
        replace_cell $name [lindex $delay_cells $size]
      }
      if {[get_property $pin slack_max] < $setup_margin} {
        eco_undo_buffer $block $name
        incr mended -1
        break
      }
      incr placed
      if {$candidate ne $pin_name} {
        incr upstream
      }
    }
  }
  if {$placed == 0} {
    incr skipped
  } elseif {[get_property $endpoint slack_min] < $hold_margin} {
    incr short
  }
}
set_dont_use [get_lib_cells $delay_cells]
puts "Hold: $mended delay cells, $upstream of them ahead of the endpoint on its path; $skipped endpoints left without one for want of setup slack or a pin, $short still inside the margin"

# Setup: resize on the failing paths, without new buffers
if {$setup_misses} {
  repair_timing -setup -setup_margin $setup_margin -skip_buffering -skip_buffer_removal -skip_gate_cloning -skip_pin_swap
}

# Legalize with only new and resized cells free to move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Destroy the wires of every net whose cells are new, resized or moved
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
set edited [dict size $touched]
dict for {name net} $drc_nets {
  dict set touched $name $net
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "$changed cells new, resized or moved; $edited nets of theirs and [dict size $touched] in all to route again"
if {[env_var_exists_and_non_empty ECO_STOP_BEFORE_ROUTE]} {
  eco_report "After the edits, before routing them (parasitics of the old wires)"
  puts "ECO_STOP_BEFORE_ROUTE is set: stopping before routing"
  exit
}
global_connect
global_route -end_incremental

# Hand the edited database to the routing session (flow/eco_route.tcl)
# The detailed router runs in a session of its own, without this one's parasitics and timing graph.
orfs_write_db $::env(RESULTS_DIR)/5_2_eco_edit.odb
