# Moquegua-MCT hold ECO on the filled database, after the threshold-voltage ECO

# A session of its own (make's 5_5_hold.odb, run through the flow's run target), on the database
# that the threshold-voltage ECO wrote (5_4_vt.odb) and the extraction of its wires that that ECO
# read (HOLD_ECO_SPEF: its swaps change no wire). The fill stage's hold repair reads the routed
# database before the fill stage's own repairs are routed: the nets that the data slew repair
# splits keep the extraction of the whole net before the split, which loads the driver with wire
# that it no longer drives, so the hold of their loads reads high there. In run 23 the fill stage's
# hold repair left every endpoint at 10 ps or more on its reading, and sign-off read -9.7 ps at FF
# on the scan input u_delivery.free_q[0][84]/SI, behind the data slew repair's buffer on the net
# of u_response.store_context_q[118][3]; of the four endpoints under 0 at FF, two are such scan
# inputs and two the issue register behind the park queue's multiplexer.
#
# Here every signal net with a load pin over ECO_DATA_SLEW (ps) at SS on the routed extraction is
# split by the fill stage's data slew repair (flow/data_slew_repair.tcl), and then every endpoint
# whose hold slack at a corner of the flow is below HOLD_ECO_MARGIN (ps) gets delay cells by the
# fill stage's hold repair (flow/hold_repair.tcl),
# with the constraints of the flow (the functional ones with the scan enable free, so that shift
# paths count). The filler cells are removed first and the supply stack columns blocked again, as
# they were until fill, while the new cells are legalized with every other cell locked. The nets
# of the new cells lose their wires and are routed again from an incremental global route, and a
# pin without an access point (DRT-1231) has its net and the signal nets of the cells within 2 um
# routed again in a new call, as in the fill stage's repair (flow/drc_repair.tcl). Filler cells
# are then placed again. The bus layer repair runs before the route as in the fill stage. With no
# endpoint under the margin and no net over the slew bound, the
# database is written as it was. As in the fill stage, a net that the data slew repair splits keeps
# the extraction of the whole net, which reads its loads' hold high in the hold repair after it.
# Output: 5_5_hold.odb in the results folder.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_vt.odb 5_route.sdc
set hold_eco_block [ord::get_db_block]
set hold_eco_dbu [$hold_eco_block getDefUnits]

# The routed wires' extraction, at each corner of the flow, and the flow's constraints on the
# built tree
set ::clock_slew_spef $::env(HOLD_ECO_SPEF)
if {![file readable $::clock_slew_spef]} {
  utl::error FLW 480 "No extraction of the filled database in $::clock_slew_spef."
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::clock_slew_spef
}
set ::clock_tree_built 1
source $::env(MCT_SDC)
set_propagated_clock [all_clocks]

set hold_eco_margin $::env(HOLD_ECO_MARGIN)
set hold_eco_ends [llength [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $hold_eco_margin]]
foreach corner $::env(CORNERS) {
  set worst [lindex [find_timing_paths -path_delay min -corner $corner -group_path_count 1] 0]
  puts [format "Hold ECO: worst hold slack %.1f ps at %s (%s)" [get_property $worst slack] $corner \
    [get_full_name [get_property $worst endpoint]]]
}
puts [format "Hold ECO: %d endpoints with hold slack under %.1f ps" $hold_eco_ends $hold_eco_margin]
# Signal slew: in run 23 sign-off also read 0.3555 ns at SS (limit 0.32 ns) on the scan input of
# u_issue.u_park_queue.g_entry[6].data[102], a net that the fill stage's repair route had routed
# again; the fill stage's data slew repair (flow/data_slew_repair.tcl) runs here too, ahead of the
# hold repair, on nets with a load pin over ECO_DATA_SLEW (ps) at SS on this extraction.
set hold_eco_slew 0.0
foreach net [$hold_eco_block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {[llength $pin] == 1} {
        set hold_eco_slew [expr {max($hold_eco_slew, [get_property $pin slew_max])}]
      }
    }
  }
}
puts [format "Hold ECO: worst signal load pin slew %.1f ps (data slew bound %.0f ps)" $hold_eco_slew $::env(ECO_DATA_SLEW)]

if {$hold_eco_ends || $hold_eco_slew > $::env(ECO_DATA_SLEW)} {
  # Room for the new cells: the filler cells go, and the stack columns are blocked again (the
  # geometry of flow/stack_blockages.tcl: as wide as STACK_BLOCKAGE_WIDTH about each vertical M9
  # strap, over the whole core height)
  remove_fillers
  set hold_eco_core [$hold_eco_block getCoreArea]
  set hold_eco_half [expr {round($::env(STACK_BLOCKAGE_WIDTH) / 2.0 * $hold_eco_dbu)}]
  set hold_eco_strap [expr {round($::env(SUPPLY_STRAP_WIDTH) * $hold_eco_dbu)}]
  set hold_eco_centres {}
  foreach net_name {VDD VSS} {
    foreach swire [[$hold_eco_block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
          continue
        }
        if {[$box getDX] == $hold_eco_strap && [$box getDY] > [$box getDX]} {
          lappend hold_eco_centres [expr {([$box xMin] + [$box xMax]) / 2}]
        }
      }
    }
  }
  set hold_eco_centres [lsort -integer -unique $hold_eco_centres]
  if {[llength $hold_eco_centres] != 18} {
    utl::error FLW 481 "Expected 18 M9 straps, found [llength $hold_eco_centres]."
  }
  set hold_eco_blockages {}
  foreach centre $hold_eco_centres {
    set blockage [odb::dbBlockage_create $hold_eco_block [expr {max($centre - $hold_eco_half, [$hold_eco_core xMin])}] \
      [$hold_eco_core yMin] [expr {min($centre + $hold_eco_half, [$hold_eco_core xMax])}] [$hold_eco_core yMax]]
    lappend hold_eco_blockages $blockage
  }

  set hold_eco_before [dict create]
  foreach net [$hold_eco_block getNets] {
    if {![$net isSpecial]} {
      dict set hold_eco_before [$net getName] 1
    }
  }

  global_route -start_incremental
  source $::env(DATA_SLEW_REPAIR_TCL)
  set ::env(HOLD_REPAIR_MARGIN) $hold_eco_margin
  source $::env(HOLD_REPAIR_TCL)

  foreach blockage $hold_eco_blockages {
    odb::dbBlockage_destroy $blockage
  }
  check_placement -verbose

  # The new cells' nets and the nets that they split lose their wires
  set hold_eco_route [dict merge $data_slew_nets $hold_repair_nets]
  dict for {name net} $hold_eco_route {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "Hold ECO: [dict size $hold_eco_route] nets to route again"
  global_connect
  global_route -end_incremental -allow_congestion

  # Guides of the bus nets, as in the fill stage: the bus layer repair (flow/bus_layer_repair.tcl)
  # on the bus report of the filled database (BUS_LAYER_REPAIR_CSV, written by make before this
  # session) moves the long M3 and M4 guides of the nets of segments under their share, and of the
  # output net of every data slew buffer on a bus net of a planned M5-M7 segment. In run 24 this
  # session's data slew repair split one bit of the line station to row 1 (net31389, behind a hold
  # cell of the router session's ECO), and the new net, routed on M2 to M4, left that segment at
  # 46% on M5-M7 against the plan's 60%. The fill stage's buffers on bus nets are taken again too
  # (their wires are routed again in the guides that the fill stage moved).
  source $::env(BUS_LAYER_REPAIR_TCL)
  puts "Hold ECO: [dict size $::bus_layer_nets] bus nets routed again in moved guides"

  # The router, as in the fill stage's repair
  set route_args [list -output_drc $::env(REPORTS_DIR)/5_5_hold_drc.rpt -verbose 1]
  if {[env_var_exists_and_non_empty OR_SEED]} {
    lappend route_args -or_seed $::env(OR_SEED)
  }
  if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
    lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
  }
  file delete -force $::env(REPORTS_DIR)/5_5_hold_drc.rpt
  set route_log $::env(LOG_DIR)/5_5_hold_drt.log
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {tee -file $route_log [list detailed_route {*}$route_args]} route_error]} {
      break
    }
    if {![string match *DRT-1231* $route_error] || $attempt >= 3} {
      error "Detailed routing of the hold ECO stopped ($route_error) on attempt $attempt"
    }
    set stream [open $route_log]
    set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $stream]]
    close $stream
    set freed 0
    foreach {match pin} $pins {
      set slash [string last / $pin]
      set inst [$hold_eco_block findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        error "DRT-1231 names $pin, whose instance is not in the database"
      }
      set box [$inst getBBox]
      set reach [expr {2 * $hold_eco_dbu}]
      foreach near [concat [list $inst] [$hold_eco_block getInsts]] {
        set nbox [$near getBBox]
        if {[$nbox xMax] < [$box xMin] - $reach || [$nbox xMin] > [$box xMax] + $reach ||
            [$nbox yMax] < [$box yMin] - $reach || [$nbox yMin] > [$box yMax] + $reach} {
          continue
        }
        foreach iterm [$near getITerms] {
          set n [$iterm getNet]
          if {$n ne "NULL" && ![$n isSpecial] && [$n getWire] ne "NULL"} {
            odb::dbWire_destroy [$n getWire]
            incr freed
          }
        }
      }
    }
    if {!$freed} {
      error "DRT-1231 on attempt $attempt, and no routed net found at the pins it names"
    }
    puts "Hold ECO: DRT-1231 on attempt $attempt, wires of $freed nets destroyed, routing again"
  }
  set left 0
  if {[file exists $::env(REPORTS_DIR)/5_5_hold_drc.rpt]} {
    set stream [open $::env(REPORTS_DIR)/5_5_hold_drc.rpt]
    set left [regexp -all {violation type:} [read $stream]]
    close $stream
  }
  puts "Hold ECO: $left violations left by the router (report 5_5_hold_drc.rpt)"

  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  if {![design_is_routed]} {
    utl::error FLW 482 "Nets are left without wires after the hold ECO's route."
  }
}
orfs_write_db $::env(RESULTS_DIR)/5_5_hold.odb
puts "Wrote $::env(RESULTS_DIR)/5_5_hold.odb"
