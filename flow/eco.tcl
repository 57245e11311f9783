# Moquegua-MCT timing ECO on the routed database

# Run as the detailed route stage's POST_DETAIL_ROUTE_TCL, in the router's own session: the
# router then keeps its routed design and routes only the nets that the edits leave dirty. A
# routing session of its own (run 6) loaded the edited database afresh, rerouted the whole
# design and crashed.
set block [ord::get_db_block]
set hold_margin $::env(ECO_HOLD_MARGIN)
set setup_margin $::env(ECO_SETUP_MARGIN)

# Save the router's database before the edits
orfs_write_db $::env(RESULTS_DIR)/5_2_route_drt.odb

# Record every signal net's wire geometry, to show that the edits leave the untouched ones as they were
# Take it ahead of the extraction, which rewrites the wires in this session (run 9): run 19's
# count, taken after it, read 131,789 nets as changed where its databases before and after the
# ECO differ in 406.
source [file join [file dirname [info script]] wire_geometry.tcl]
proc eco_wire_signature {net} {
  return [wire_geometry $net]
}
set wires_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set wires_before [$net getName] [eco_wire_signature $net]
  }
}

# Extract the routed wires for each corner
# One set of extraction rules serves both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_2_route_eco.spef
write_spef $spef
if {[env_var_exists_and_non_empty CORNERS]} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
} else {
  read_spef $spef
}

proc eco_report {label} {
  puts "$label:"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
}
eco_report "Routed database"

# Show the clock arrivals of the worst hold paths
# Hold at the detailed route reads about 20 ps worse than at global route (run 6); the launch and
# capture clock network delays of these paths tell skew from wire delay.
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format full_clock_expanded -digits 1

# Nets in the router's remaining violations
# The nets named in the router's last report lose their wires here and are routed again with the
# ECO's own edits. make route deletes the report before the router starts, so a report here is the
# router's own; with none, its log must read no violations.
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
  set route_log $::env(LOG_DIR)/5_2_route.tmp.log
  if {![file exists $route_log]} {
    set route_log $::env(LOG_DIR)/5_2_route.log
  }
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

# Flip-flop clock pins over the slew bound at SS, reported only
# Sign-off holds clock-pin slew to 60 ps at TT; run 4's pins at 66.2 ps at TT read 79.8 to 86.7 ps at
# SS, so the bound at SS is ECO_CLOCK_SLEW, below that ratio. The tree is not edited here: run 7's ECO
# upsized 19 leaf buffers to BUFx16f, whose larger input pins took their parent nets over the data
# slew limit (8 to 12 pins at sign-off) and moved the capture clock of the hold paths below them.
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
puts "[llength $slow_clock_pins] flip-flop clock pins over $clock_slew_limit ps of slew at SS (not edited)"
foreach entry [lrange [lsort -real -decreasing -index 1 $slow_clock_pins] 0 9] {
  puts [format "  %s/CLK %.1f ps" {*}$entry]
}

if {[env_var_exists_and_non_empty ECO_DRY_RUN]} {
  puts "ECO_DRY_RUN is set: stopping before any change"
  exit
}

# Data pins over the slew bound at SS
# Sign-off allows 0.32 ns; run 6's routed design had one pin at 0.3376 ns. The driver of each net
# with a load pin over ECO_DATA_SLEW is upsized once, to the next stronger cell of its function.
set data_slew_limit $::env(ECO_DATA_SLEW)
set slow_drivers [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver ""
  set worst 0.0
  foreach iterm [$net getITerms] {
    set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
      set worst [expr {max($worst, [get_property [get_pins $pin_name] slew_max])}]
    }
  }
  if {$driver ne "" && $worst > $data_slew_limit && ![[$driver getMaster] isBlock]} {
    dict set slow_drivers [$driver getName] [list [$net getName] $worst]
  }
}
puts "[dict size $slow_drivers] nets with a data pin over $::env(ECO_DATA_SLEW) ps of slew at SS"
dict for {name entry} $slow_drivers {
  puts [format "  %s driven by %s: %.1f ps" [lindex $entry 0] $name [lindex $entry 1]]
}

if {![llength $hold_misses] && !$setup_misses && ![dict size $drc_nets]
    && ![dict size $slow_drivers]} {
  puts "Nothing to mend: the routed database goes on unchanged"
  return
}


# Record every cell's master and place, to find what the edits touch
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

global_route -start_incremental

# Data slew: upsize each slow net's driver to the next stronger cell of the same function and Vt
proc eco_drive_strength {name} {
  if {[regexp {^.+?x(\d+)(?:p(\d+))?f?_ASAP7_75t_\w+$} $name -> whole fraction]} {
    return [expr {$whole + ($fraction eq "" ? 0.0 : "0.$fraction")}]
  }
  return 0.0
}
set data_upsized 0
dict for {name entry} $slow_drivers {
  set master [[[$block findInst $name] getMaster] getName]
  set choice ""
  if {[regexp {^(.+?)x[0-9p]+f?_ASAP7_75t_(\w+)$} $master -> function vt]} {
    set strength [eco_drive_strength $master]
    set choice_strength 1e9
    foreach cell [get_lib_cells -quiet "${function}x*_ASAP7_75t_$vt"] {
      set candidate [get_name $cell]
      set candidate_strength [eco_drive_strength $candidate]
      set barred 0
      foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $candidate]} {
          set barred 1
        }
      }
      if {!$barred && $candidate_strength > $strength && $candidate_strength < $choice_strength
          && [regexp "^${function}x\[0-9p\]+f?_ASAP7" $candidate]} {
        set choice $candidate
        set choice_strength $candidate_strength
      }
    }
  }
  if {$choice eq ""} {
    puts "  $name ($master): no stronger cell of its function, left as it is"
    continue
  }
  replace_cell $name $choice
  puts "  $name: $master to $choice"
  incr data_upsized
}
puts "Data slew: $data_upsized drivers upsized"

# Hold: delay cells on each missing pin, checked one at a time
# A cell goes on the endpoint, and the hold slack there and the setup slack of the cell's pin are read
# again. A cell that takes setup below its margin is swapped for the next smaller delay cell, and taken
# out if even HB1 does; the next pin back along the worst hold path is then tried, where the short path
# no longer shares the setup-critical one (a mux's data input rather than its output). Cells are added
# while hold is short and setup allows, at most six an endpoint. In run 5's tree stage the fixed rule
# (HB4 cells on the endpoint where setup had four times their FF delay) left 244 endpoints alone.
set delay_cells $::env(ECO_DELAY_CELLS)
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
# Where the new cells find no room among the locked ones, legalize again with every cell free; the
# neighbours that move then lose their wires below like the edited cells.
if {[catch {detailed_placement} placement_error]} {
  puts "Legalization with the unchanged cells locked failed ($placement_error): legalizing with every cell free"
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set locked {}
  detailed_placement
}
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
global_route -end_incremental -allow_congestion

# Route the change in detail
# This router starts every call from the global routes of all nets, in the same session as well
# (a trial on the platform's small gcd design rerouted 431 of its 443 nets), so the ECO's route
# costs a whole detailed route and stops after the same iteration as the first.
# A routed block's ECO route can stop with DRT-1231 (a pin without an access point) on a net it did
# not touch: that net's wires are destroyed too and the router runs again, at most three times.
set route_args [list -output_drc $::env(REPORTS_DIR)/5_2_eco_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty OR_SEED]} {
  lappend route_args -or_seed $::env(OR_SEED)
}
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
file delete -force $::env(REPORTS_DIR)/5_2_eco_drc.rpt
set route_log $::env(LOG_DIR)/5_2_eco_drt.log
for {set attempt 1} {1} {incr attempt} {
  if {![catch {tee -file $route_log [list detailed_route {*}$route_args]} route_error]} {
    break
  }
  if {![string match *DRT-1231* $route_error] || $attempt >= 3} {
    error "Detailed routing of the ECO stopped ($route_error) on attempt $attempt"
  }
  set stream [open $route_log]
  set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $stream]]
  close $stream
  set freed 0
  foreach {match pin} $pins {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "DRT-1231 names $pin, whose instance is not in the database"
    }
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      dict set touched [$net getName] $net
      incr freed
    }
  }
  if {!$freed} {
    error "DRT-1231 on attempt $attempt, and no routed net found at the pins it names"
  }
  puts "DRT-1231 on attempt $attempt: wires of $freed nets destroyed, routing again"
}
set left 0
if {[file exists $::env(REPORTS_DIR)/5_2_eco_drc.rpt]} {
  set stream [open $::env(REPORTS_DIR)/5_2_eco_drc.rpt]
  set left [regexp -all {violation type:} [read $stream]]
  close $stream
}
puts "$left violations left by the ECO's router (report 5_2_eco_drc.rpt)"

# Compare the wires of the nets that the ECO did not touch
set kept 0
set rerouted {}
dict for {name signature} $wires_before {
  if {[dict exists $touched $name]} {
    continue
  }
  set net [$block findNet $name]
  if {$net ne "NULL" && [eco_wire_signature $net] eq $signature} {
    incr kept
  } else {
    lappend rerouted $name
  }
}
puts "Untouched nets: $kept with their wires as before, [llength $rerouted] changed by the router"
foreach name [lrange $rerouted 0 19] {
  puts "  $name"
}
eco_report "After the ECO (parasitics of the routed database before it)"
