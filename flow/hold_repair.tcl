# Moquegua-MCT hold misses left by the router session's ECO: delay cells on the launch side, before fill

# Sourced by flow/drc_repair.tcl in the fill stage, after the clock slew and data slew repairs,
# inside the incremental global route, with the routed database's extraction loaded. The data slew
# repair's buffers speed up the loads of slow nets, whose hold is read here: in run 21, with this
# repair ahead of that one, 8 scan inputs behind its buffers missed hold at FF (-13.4 ps). The
# nets that those buffers split have no extracted wires here, which reads their loads' hold low.
# Run 20's sign-off failed hold at FF by 10.6 ps on 17 endpoints of the issue register, each fed
# through the park queue's multiplexer from four entries. The router session's ECO (flow/eco.tcl)
# follows the worst path that it read first and puts cells on it until the endpoint meets its
# margin, so once that path was mended the cells went on a path that was no longer the worst, and
# the endpoint's other paths were left short.
#
# Here each endpoint whose hold slack at any corner is below HOLD_REPAIR_MARGIN (ps) gets delay
# cells (ECO_DELAY_CELLS) one at a time, each on the worst hold path to it as read after the last
# one, on the first input pin of that path after its launching register whose setup slack allows
# it: the pins are tried from the launch side toward the endpoint, since a pin near the launch is
# the least likely to be shared with the endpoint's setup-critical path. The largest delay cell
# that keeps the setup slack through its pin at ECO_SETUP_MARGIN (ps) or more is kept; at most six
# cells an endpoint. A new cell's nets have no extracted wires in this session, which reads such a
# pin's hold low and its setup high by the wire delay of the net that it splits. The new cells are
# legalized with every other cell locked.
# Output: hold_repair_nets, a dict of net name to net, whose wires the caller destroys and routes.
set hold_repair_nets [dict create]
set hold_repair_margin $::env(HOLD_REPAIR_MARGIN)
set hold_repair_setup_margin $::env(ECO_SETUP_MARGIN)
set hold_repair_block [ord::get_db_block]
if {![info exists ::clock_slew_spef]} {
  utl::error FLW 470 "The hold repair needs the extraction that the clock slew repair loads."
}

set hold_repair_ends {}
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $hold_repair_margin] {
  lappend hold_repair_ends [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
puts [format "Hold repair: %d endpoints with hold slack under %.1f ps" [llength $hold_repair_ends] $hold_repair_margin]

if {[llength $hold_repair_ends]} {
  set before [dict create]
  foreach inst [$hold_repair_block getInsts] {
    dict set before [$inst getName] 1
  }
  set delay_cells $::env(ECO_DELAY_CELLS)
  unset_dont_use [get_lib_cells $delay_cells]
  set cells_added 0
  set mended 0
  set short 0
  set worst_after inf
  foreach entry $hold_repair_ends {
    lassign $entry end_name slack
    if {[llength [get_ports -quiet $end_name]]} {
      # an output port: no delay cell goes there, so its miss stands
      incr short
      set worst_after [expr {min($worst_after, $slack)}]
      puts [format "  %s (output): hold %.1f ps, no delay cell" $end_name $slack]
      continue
    }
    set end [get_pins $end_name]
    set placed 0
    set now $slack
    while {1} {
      set worst_path ""
      foreach path [find_timing_paths -path_delay min -to $end -group_path_count 1 -endpoint_path_count 1] {
        set worst_path $path
      }
      if {$worst_path eq ""} {
        utl::error FLW 471 "No hold path to $end_name."
      }
      set now [get_property $worst_path slack]
      if {$now >= $hold_repair_margin || $placed >= 6} {
        break
      }
      # the path's input pins, from the launch side to the endpoint
      set inputs {}
      foreach path_pin [[$worst_path path] pins] {
        if {[regexp {/(CLK|clk)$} [get_full_name $path_pin]]} {
          break
        }
        if {[get_property $path_pin direction] eq "input"} {
          set inputs [linsert $inputs 0 $path_pin]
        }
      }
      set name ""
      foreach pin $inputs {
        set name [get_full_name [insert_buffer -buffer_cell [lindex $delay_cells end] -load_pins $pin \
          -buffer_name hold_repair_ -net_name hold_repair_net_]]
        set size [expr {[llength $delay_cells] - 1}]
        while {[get_property $pin slack_max] < $hold_repair_setup_margin && $size > 0} {
          incr size -1
          replace_cell $name [lindex $delay_cells $size]
        }
        if {[get_property $pin slack_max] >= $hold_repair_setup_margin} {
          break
        }
        # undo: the delay cell's loads go back to its input net, and the next pin is tried
        set cell [$hold_repair_block findInst $name]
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
        set name ""
      }
      if {$name eq ""} {
        break
      }
      incr placed
      incr cells_added
    }
    if {$now >= $hold_repair_margin} {
      incr mended
    } else {
      incr short
    }
    set worst_after [expr {min($worst_after, $now)}]
    puts [format "  %s: hold %.1f ps, %d delay cells, now %.1f ps" $end_name $slack $placed $now]
  }
  set_dont_use [get_lib_cells $delay_cells]
  puts [format "Hold repair: %d delay cells; %d endpoints at the margin or above, %d still under it (worst %.1f ps)" \
    $cells_added $mended $short $worst_after]

  # Legalize the new cells with every other cell locked
  set locked {}
  foreach inst [$hold_repair_block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # The nets of the new cells
  foreach inst [$hold_repair_block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set hold_repair_nets [$net getName] $net
        }
      }
    }
  }
  puts "Hold repair: [dict size $hold_repair_nets] nets to route again"
}
