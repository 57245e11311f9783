# Moquegua-MCT scan chains restitched by clock leaf
#
# The chains are cut by location at global placement, before the clock tree exists, so that
# neighbours on a chain often sit on different leaves of the tree. In run 4 the shift paths
# between such neighbours took 10,254 of the 12,947 hold cells after the tree (at FF the
# leaves' arrivals differ by up to 63 ps, while a link between two flops of one leaf has
# 15 to 25 ps of hold slack with an ideal clock). Each chain here keeps its flops, its ports
# and its length, so its inversion count; within it, the flops of one leaf net follow one
# another, and the leaf groups follow the chain's old path by their mean position on it.
# Sourced from the clock tree hook, before timing repair.

set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)

# a scan flop's SI, else ""
proc restitch_si {iterm} {
  if {[[$iterm getMTerm] getName] ne "SI"} {
    return ""
  }
  return $iterm
}

# The next stop of a chain from the net that a flop's QN drives: the SI pins reached through
# repair buffers, and scan_out ports reached so. Returns a list of {kind object} pairs.
proc restitch_stops {net} {
  set stops {}
  set pending [list $net]
  set guard 0
  while {[llength $pending] && [incr guard] < 4000} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$current getBTerms] {
      if {[string match "scan_out*" [$bterm getName]]} {
        lappend stops [list port $bterm $current]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[restitch_si $iterm] ne ""} {
        lappend stops [list flop $inst $current]
      } elseif {[string match BUF* $master]} {
        set out [$inst findITerm Y]
        if {[$out getNet] ne "NULL"} {
          lappend pending [$out getNet]
        }
      }
    }
  }
  return $stops
}

# Walk one chain from its scan_in port. Returns the flops in order and the net that the first
# SI hangs on, or an error text.
proc restitch_walk {block chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    return [list error "scan_in\[$chain\] is missing or unconnected"]
  }
  set stops [restitch_stops [$port getNet]]
  set flops {}
  set head_net ""
  while {1} {
    set flop_stops [lsearch -all -inline -index 0 $stops flop]
    set port_stops [lsearch -all -inline -index 0 $stops port]
    if {[llength $flop_stops] + [llength $port_stops] != 1} {
      return [list error "chain $chain forks or breaks after [llength $flops] flops"]
    }
    if {[llength $port_stops]} {
      lassign [lindex $port_stops 0] kind bterm net
      if {[$bterm getName] ne "scan_out\[$chain\]"} {
        return [list error "chain $chain ends on [$bterm getName]"]
      }
      return [list ok $flops $head_net]
    }
    lassign [lindex $flop_stops 0] kind inst net
    if {![llength $flops]} {
      set head_net $net
    }
    lappend flops $inst
    if {[llength $flops] > 100000} {
      return [list error "chain $chain loops"]
    }
    set qn [$inst findITerm QN]
    if {[$qn getNet] eq "NULL"} {
      return [list error "chain $chain stops at [$inst getName], whose QN is unconnected"]
    }
    set stops [restitch_stops [$qn getNet]]
  }
}

# remove a buffer whose output now drives nothing, and any buffer before it that only fed it
proc restitch_sweep {block net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return 0
    }
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set input_net [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input_net
  }
  return 0
}

set walks {}
set problems 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set walk [restitch_walk $block $chain]
  if {[lindex $walk 0] ne "ok"} {
    puts "Scan restitch: [lindex $walk 1]"
    incr problems
  }
  lappend walks $walk
}
if {$problems} {
  error "Scan restitch: $problems chains could not be read, nothing was changed"
}

set links_before 0
set links_after 0
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report "chain length inverted first last"
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [lindex $walks $chain] status flops head_net

  # group by leaf net, the groups in the order of their mean position on the old chain
  set groups [dict create]
  set index 0
  set previous_leaf ""
  foreach inst $flops {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    dict lappend groups $leaf [list $index $inst]
    if {$leaf ne $previous_leaf && $previous_leaf ne ""} {
      incr links_before
    }
    set previous_leaf $leaf
    incr index
  }
  set ranked {}
  dict for {leaf members} $groups {
    set sum 0
    foreach member $members {
      incr sum [lindex $member 0]
    }
    lappend ranked [list [expr {double($sum) / [llength $members]}] $leaf]
  }
  set order {}
  foreach entry [lsort -real -index 0 $ranked] {
    foreach member [dict get $groups [lindex $entry 1]] {
      lappend order [lindex $member 1]
    }
  }
  incr links_after [expr {[dict size $groups] - 1}]

  # the net that fed scan_out: the old last flop's QN net, or a buffer's output on it
  set out [$block findBTerm "scan_out\[$chain\]"]
  set out_net [$out getNet]

  # take every SI off its net, sweeping buffers that then feed nothing
  set old_nets {}
  foreach inst $flops {
    set si [$inst findITerm SI]
    lappend old_nets [$si getNet]
    $si disconnect
  }
  $out disconnect
  foreach net [lsort -unique $old_nets] {
    if {$net ne $head_net} {
      restitch_sweep $block $net
    }
  }
  if {$out_net ne $head_net} {
    restitch_sweep $block $out_net
  }

  # connect the chain in its new order
  set previous $head_net
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # A net that fed scan_out and still has functional loads keeps the port's name once the port
  # leaves it, and the written Verilog then joins it to the port (run 6: scan_out[9] driven by
  # two cells, one register's next state differing in equiv and rtl). Give it a name of its own.
  set stale [$block findNet "scan_out\[$chain\]"]
  if {$stale ne "NULL" && [llength [$stale getBTerms]] == 0} {
    $stale rename "scan_tail_net_$chain"
  }

  # scan_out through a port buffer beside the port
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  set port_net [odb::dbNet_create $block "scan_out_port_net_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $port_net
  $out connect $port_net
  set box [lindex [[lindex [$out getBPins] 0] getBoxes] 0]
  set core [$block getCoreArea]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - 1000)}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - 1000)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  puts $report [format "%d %d %s %s %s" $chain [llength $order] [expr {[llength $order] % 2 ? "yes" : "no"}] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
}
close $report
puts "Scan restitch: leaf changes along the chains $links_before before, $links_after after; 16 scan_out port buffers"
