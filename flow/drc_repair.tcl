# Moquegua-MCT repair of the router's last violations, before fill
# (and of clock nets over the slew limit, through flow/clock_slew_repair.tcl)

# Run at the start of the fill stage (sourced by flow/fill_blockages.tcl), on the routed database.
# The timing ECO of the router's session destroys the wires of the nets in the router's remaining
# violations and routes them again. In run 13 the same 9 violations came back at the same three
# places: two M2 end-of-line conflicts between the access vias of two pins of one cell (an AO32x1
# and an OA22x2) and one M1 spacing conflict at a NAND3x1, so routing alone does not clear them.
# This stage changes the pins' geometry instead: it mirrors each cell at a violation about its
# vertical axis in its own sites (no cell moves, no wells change), destroys the wires of every
# net of those cells and of the violation's nets, and routes them again.
set repair_block [ord::get_db_block]
set repair_dbu [$repair_block getDefUnits]

# The router's last report: the ECO's if it routed, else the router's own
set repair_report ""
foreach name {5_2_eco_drc.rpt 5_route_drc.rpt} {
  if {[file exists $::env(REPORTS_DIR)/$name]} {
    set repair_report $::env(REPORTS_DIR)/$name
    break
  }
}
set repair_markers {}
if {$repair_report ne ""} {
  set stream [open $repair_report]
  set marker {}
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*violation type:\s*(.*)$} $line -> type]} {
      set marker [dict create type $type nets {}]
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source [regexp -all -inline {\S+} $sources] {
        if {[regexp {^net:(.+)$} $source -> name]} {
          dict lappend marker nets $name
        }
      }
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x0 y0 x1 y1 layer]} {
      dict set marker box [list $x0 $y0 $x1 $y1]
      dict set marker layer $layer
      lappend repair_markers $marker
    }
  }
  close $stream
}
puts "DRC repair: [llength $repair_markers] violations in [expr {$repair_report eq {} ? {no router report} : [file tail $repair_report]}]"

# Clock nets over the slew limit have their driving buffer moved inside the incremental global
# route below (flow/clock_slew_repair.tcl), and are routed again with the rest
set clock_slew_nets [dict create]
set clock_slew_repair [env_var_exists_and_non_empty CLOCK_SLEW_REPAIR_TCL]

# Bus nets below their planned share of M5 to M7 get their long M3 and M4 guides moved up after the
# incremental route (flow/bus_layer_repair.tcl)
set ::bus_layer_nets [dict create]
set bus_layer_repair [env_var_exists_and_non_empty BUS_LAYER_REPAIR_TCL]

# Endpoints still under the hold margin get delay cells inside the same incremental route
# (flow/hold_repair.tcl), after the clock slew and data slew repairs
set hold_repair_nets [dict create]
set hold_repair [expr {$clock_slew_repair && [env_var_exists_and_non_empty HOLD_REPAIR_TCL]}]

# Signal nets over the data slew bound get their far loads split onto a new buffer inside the same
# incremental route (flow/data_slew_repair.tcl), once the clock slew repair has read the extraction
set data_slew_nets [dict create]
set data_slew_repair [expr {$clock_slew_repair && [env_var_exists_and_non_empty DATA_SLEW_REPAIR_TCL]}]

if {[llength $repair_markers] || $clock_slew_repair || $bus_layer_repair} {
  # Find the cells at each violation
  # A cell qualifies when it has a pin on one of the violation's nets and its outline lies within
  # 0.5 um of the marker. Where one cell has pins on two of the nets, that cell alone is mirrored.
  set reach [expr {round(0.5 * $repair_dbu)}]
  set mirror [dict create]
  set repair_nets [dict create]
  foreach marker $repair_markers {
    lassign [dict get $marker box] x0 y0 x1 y1
    set mx0 [expr {round($x0 * $repair_dbu) - $reach}]
    set my0 [expr {round($y0 * $repair_dbu) - $reach}]
    set mx1 [expr {round($x1 * $repair_dbu) + $reach}]
    set my1 [expr {round($y1 * $repair_dbu) + $reach}]
    set pins_on {}
    foreach name [lsort -unique [dict get $marker nets]] {
      set net [$repair_block findNet $name]
      if {$net eq "NULL"} {
        utl::error FLW 430 "Net $name of the router's report is not in the database."
      }
      if {[$net isSpecial]} {
        continue
      }
      dict set repair_nets $name $net
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set box [$inst getBBox]
        if {[$box xMax] < $mx0 || [$box xMin] > $mx1 || [$box yMax] < $my0 || [$box yMin] > $my1} {
          continue
        }
        dict lappend pins_on [$inst getName] $name
      }
    }
    set chosen {}
    dict for {inst_name nets} $pins_on {
      if {[llength [lsort -unique $nets]] >= 2} {
        lappend chosen $inst_name
      }
    }
    if {![llength $chosen]} {
      set chosen [dict keys $pins_on]
    }
    if {![llength $chosen]} {
      utl::error FLW 431 "No cell with a pin on [join [dict get $marker nets] {, }] lies near the [dict get $marker type] violation at [dict get $marker box]."
    }
    foreach inst_name $chosen {
      dict set mirror $inst_name 1
    }
  }

  # Record every signal net's wire geometry, to count the nets that the route leaves as they were
  source [file join [file dirname [info script]] wire_geometry.tcl]
  proc repair_wire_signature {net} {
    return [wire_geometry $net]
  }
  set repair_before [dict create]
  foreach net [$repair_block getNets] {
    if {![$net isSpecial]} {
      dict set repair_before [$net getName] [repair_wire_signature $net]
    }
  }

  global_route -start_incremental

  # Edits of the clock slew repair, which the incremental route then sees
  if {$clock_slew_repair} {
    source $::env(CLOCK_SLEW_REPAIR_TCL)
    set repair_nets [dict merge $repair_nets $clock_slew_nets]
  }
  if {$data_slew_repair} {
    source $::env(DATA_SLEW_REPAIR_TCL)
    set repair_nets [dict merge $repair_nets $data_slew_nets]
  }
  # after the data slew repair, whose buffers speed up the slow nets' loads: in run 21, with the
  # hold repair ahead of it, 8 scan inputs behind those buffers missed hold at FF (-13.4 ps)
  if {$hold_repair} {
    source $::env(HOLD_REPAIR_TCL)
    set repair_nets [dict merge $repair_nets $hold_repair_nets]
  }

  # Mirror each cell in its own sites
  # DEF places a cell by the lower left corner of its outline, so the mirrored cell keeps its sites.
  set flips {R0 MY MY R0 MX R180 R180 MX}
  dict for {inst_name flag} $mirror {
    set inst [$repair_block findInst $inst_name]
    set box [$inst getBBox]
    set before_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set orient [$inst getOrient]
    if {![dict exists $flips $orient]} {
      utl::error FLW 432 "Cell $inst_name has orientation $orient, which this repair does not mirror."
    }
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setOrient [dict get $flips $orient]
    $inst setLocation [lindex $before_box 0] [lindex $before_box 1]
    $inst setPlacementStatus $status
    set box [$inst getBBox]
    if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ne $before_box} {
      utl::error FLW 433 "Cell $inst_name left its sites when mirrored."
    }
    puts "DRC repair: $inst_name ([[$inst getMaster] getName]) mirrored from $orient to [$inst getOrient]"
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set repair_nets [$net getName] $net
      }
    }
  }
  check_placement -verbose

  # Route the nets of the mirrored cells again
  dict for {name net} $repair_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "DRC repair: [dict size $mirror] cells mirrored, [dict size $clock_slew_nets] nets of the clock slew repair, [dict size $hold_repair_nets] of the hold repair, [dict size $data_slew_nets] of the data slew repair, [dict size $repair_nets] nets to route again"
  global_connect
  global_route -end_incremental -allow_congestion

  # Guides of the bus nets, which the detailed route below follows
  if {$bus_layer_repair} {
    source $::env(BUS_LAYER_REPAIR_TCL)
    set repair_nets [dict merge $repair_nets $::bus_layer_nets]
  }

  # The router starts every call from the global routes of all nets (see flow/eco.tcl), so this
  # costs a whole detailed route, stopped after the same iteration as the first.
  set route_args [list -output_drc $::env(REPORTS_DIR)/5_3_repair_drc.rpt -verbose 1]
  if {[env_var_exists_and_non_empty OR_SEED]} {
    lappend route_args -or_seed $::env(OR_SEED)
  }
  if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
    lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
  }
  file delete -force $::env(REPORTS_DIR)/5_3_repair_drc.rpt
  # As in the router session's ECO (flow/eco.tcl), the route can stop with DRT-1231 (a pin without
  # an access point) on a net that no repair touched, as run 21's first full attempt did in the
  # router's second iteration: that net's wires are destroyed too and the router runs again, at
  # most three times. The routed signal nets of the cells within 2 um of that pin's cell lose their
  # wires too: run 21 did so (220 nets) and its second call routed to the end (253 violations left,
  # which sign-off's drc and routing checks passed), while an attempt at commit a4214f7 that destroyed
  # only the named pin's net stopped again with DRT-1231 at the next register of the same column
  # (u_axi_master.g_queue[2].g_gated.g_tail[1].entry_q[309], 2 um from the first), each attempt a
  # whole detailed route of about 30 minutes.
  set route_log $::env(LOG_DIR)/5_3_repair_drt.log
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {tee -file $route_log [list detailed_route {*}$route_args]} route_error]} {
      break
    }
    if {![string match *DRT-1231* $route_error] || $attempt >= 3} {
      error "Detailed routing of the DRC repair stopped ($route_error) on attempt $attempt"
    }
    set stream [open $route_log]
    set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $stream]]
    close $stream
    set freed 0
    foreach {match pin} $pins {
      set slash [string last / $pin]
      set inst [$repair_block findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        error "DRT-1231 names $pin, whose instance is not in the database"
      }
      set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        dict set repair_nets [$net getName] $net
        incr freed
      }
      set box [$inst getBBox]
      set reach [expr {2 * $repair_dbu}]
      foreach near [$repair_block getInsts] {
        set nbox [$near getBBox]
        if {[$nbox xMax] < [$box xMin] - $reach || [$nbox xMin] > [$box xMax] + $reach ||
            [$nbox yMax] < [$box yMin] - $reach || [$nbox yMin] > [$box yMax] + $reach} {
          continue
        }
        foreach iterm [$near getITerms] {
          set n [$iterm getNet]
          if {$n ne "NULL" && ![$n isSpecial] && [$n getWire] ne "NULL"} {
            odb::dbWire_destroy [$n getWire]
            dict set repair_nets [$n getName] $n
            incr freed
          }
        }
      }
    }
    if {!$freed} {
      error "DRT-1231 on attempt $attempt, and no routed net found at the pins it names"
    }
    puts "DRC repair: DRT-1231 on attempt $attempt, wires of $freed nets destroyed, routing again"
  }
  proc repair_violations {} {
    set left 0
    if {[file exists $::env(REPORTS_DIR)/5_3_repair_drc.rpt]} {
      set stream [open $::env(REPORTS_DIR)/5_3_repair_drc.rpt]
      set left [regexp -all {violation type:} [read $stream]]
      close $stream
    }
    return $left
  }
  set left [repair_violations]
  puts "DRC repair: $left violations left by the router (report 5_3_repair_drc.rpt)"
  # Route again from the routed state once if violations are left: run 21's repair route, called
  # again after DRT-1231, stopped at 253 violations (555, 499, 266, 263 and 253 after its
  # iterations 0 to 5). Each call is a whole detailed route (about 15 to 30 minutes), so only one.
  for {set again 1} {$left > 0 && $again <= 1} {incr again} {
    file delete -force $::env(REPORTS_DIR)/5_3_repair_drc.rpt
    if {[catch {tee -file $::env(LOG_DIR)/5_3_repair_drt_again.log [list detailed_route {*}$route_args]} route_error]} {
      error "Detailed routing of the DRC repair stopped ($route_error) when called again"
    }
    set before $left
    set left [repair_violations]
    puts "DRC repair: routed again ($again), $left violations left"
    if {$left >= $before} {
      break
    }
  }

  set kept 0
  set changed 0
  dict for {name signature} $repair_before {
    if {[dict exists $repair_nets $name]} {
      continue
    }
    set net [$repair_block findNet $name]
    if {$net ne "NULL" && [repair_wire_signature $net] eq $signature} {
      incr kept
    } else {
      incr changed
    }
  }
  puts "DRC repair: untouched nets: $kept with their wires as before, $changed changed by the router"
} else {
  puts "DRC repair: nothing to repair"
}
