# Moquegua-MCT scan

# The flow sources this file twice: after the floorplan it swaps the flops, after global placement it stitches them.
set block [ord::get_db_block]
set db [ord::get_db]
set chain_count $::env(SCAN_CHAINS)

proc scan_twin {master_name} {
  if {[regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master_name -> edge size flavor]} {
    return "SDF${edge}x${size}_ASAP7_75t_${flavor}"
  }
  return ""
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 301 "Scan port $name is missing."
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Swap plain flops for their scan twins
# odb's swapMaster refuses a master with more pins, so each flop is rebuilt under its own name with its nets.
set plain {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match DFF* $master_name]} {
    if {[scan_twin $master_name] eq ""} {
      utl::error FLW 302 "Flop [$inst getName] ($master_name) has no scan twin."
    }
    lappend plain $inst
  }
}
if {[llength $plain] > 0} {
  puts "Swapping [llength $plain] flops for scan flops"
  set scan_enable [port_net scan_enable]
  foreach inst $plain {
    set twin [$db findMaster [scan_twin [[$inst getMaster] getName]]]
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $scan_enable
  }
  puts "Scan enable drives [llength [$scan_enable getITerms]] pins"
}

# Stitch chains by location once the flops are placed
set flops {}
set placed 1
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si ne "NULL" && [[$inst getMaster] getType] eq "CORE"} {
    if {![$inst isPlaced]} {
      set placed 0
    }
    if {[$si getNet] eq "NULL"} {
      lassign [$inst getLocation] x y
      lappend flops [list $inst $x $y]
    }
  }
}
if {$placed && [llength $flops] > 0} {
  puts "Stitching [llength $flops] scan flops into $chain_count chains by location"

  # Cut the flops into horizontal strips of equal count, one chain each
  # Each chain runs east along the lower half of its strip and back west along the upper half, so both of its ends lie near the west edge where its pins are.
  set flops [lsort -integer -index 2 $flops]
  set count [llength $flops]
  set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
  puts $report "chain length inverted first last"
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set strip [lrange $flops [expr {$chain * $count / $chain_count}] [expr {($chain + 1) * $count / $chain_count - 1}]]
    set half [expr {[llength $strip] / 2}]
    set order [concat [lsort -integer -index 1 [lrange $strip 0 [expr {$half - 1}]]] \
      [lsort -integer -decreasing -index 1 [lrange $strip $half end]]]

    # Connect scan_in, each QN to the next SI, and the last QN to scan_out
    set previous [port_net "scan_in\[$chain\]"]
    foreach entry $order {
      set inst [lindex $entry 0]
      [$inst findITerm SI] connect $previous
      set qn [$inst findITerm QN]
      set previous [$qn getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_net_${chain}_[$inst getName]"]
        $qn connect $previous
      }
    }

    # Take scan_out off its tie cell
    set out [$block findBTerm "scan_out\[$chain\]"]
    set old [$out getNet]
    if {$old ne "NULL"} {
      $out disconnect
      foreach iterm [$old getITerms] {
        set driver [$iterm getInst]
        if {![string match TIE* [[$driver getMaster] getName]]} {
          continue
        }
        if {[llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
          odb::dbInst_destroy $driver
          odb::dbNet_destroy $old
          break
        }
      }
    }
    $out connect $previous

    # An SDFH flop has only an inverted output, so each flop inverts the shifted bit
    set length [llength $order]
    puts $report [format "%d %d %s %s %s" $chain $length [expr {$length % 2 ? "yes" : "no"}] \
      [[lindex $order 0 0] getName] [[lindex $order end 0] getName]]
    puts [format "  chain %2d: %5d flops" $chain $length]
  }
  close $report
}
