# Bus segment report

# Read a setting from the environment
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Convert database units to microns
proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDefUnits])}]
}

# Count a miss against the plan
set failures 0
proc miss {text} {
  puts "FAIL  $text"
  incr ::failures
}

# Expand layer ranges such as M5-M7
proc expand_layers {text} {
  set layers {}
  foreach item $text {
    if {[regexp {^M(\d+)-M(\d+)$} $item -> low high]} {
      for {set i $low} {$i <= $high} {incr i} {
        lappend layers M$i
      }
    } else {
      lappend layers $item
    }
  }
  return $layers
}

# Read the plan table
proc read_plan {file} {
  set columns {bus segment from to pairs min_um max_um tolerance_um layers main_layers planned_slack_ps}
  set stream [open $file]
  set lines [split [read $stream] \n]
  close $stream
  set rows {}
  set header {}
  set number 0
  foreach line $lines {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set fields [lmap field [split $line ,] {string trim $field}]
    if {$header eq ""} {
      if {$fields ne $columns} {
        error "$file:$number: the header must read [join $columns ,]"
      }
      set header $fields
      continue
    }
    if {[llength $fields] != [llength $columns]} {
      error "$file:$number: [llength $fields] fields where [llength $columns] are expected"
    }
    set row {}
    foreach column $columns field $fields {
      dict set row $column $field
    }
    foreach column {pairs min_um max_um tolerance_um planned_slack_ps} {
      if {![string is double -strict [dict get $row $column]]} {
        error "$file:$number: $column is not a number"
      }
    }
    if {[dict get $row pairs] < 1} {
      error "$file:$number: a segment needs at least one driver and receiver pair"
    }
    foreach column {from to} {
      if {[catch {regexp -- [dict get $row $column] ""}]} {
        error "$file:$number: $column is not a regular expression"
      }
    }
    foreach column {layers main_layers} {
      set text [dict get $row $column]
      if {$column eq "main_layers" && $text eq "any"} {
        continue
      }
      set layers [expand_layers $text]
      if {![llength $layers] || [llength [lsearch -all -inline -not -regexp $layers {^M\d+$}]]} {
        error "$file:$number: $column is not a list of layers such as M2-M7"
      }
    }
    lappend rows $row
  }
  if {![llength $rows]} {
    error "$file holds no segment"
  }
  return $rows
}

# Check the inputs
set odb_file [setting BUS_ODB ""]
set plan_file [setting BUS_PLAN scripts/bus_segments.csv]
set sdc_file [setting BUS_SDC constraints/moquegua_mct_func.sdc]
set out_dir [setting BUS_DIR build/bus]
file delete $out_dir/bus_report.txt $out_dir/bus_segments.csv
if {$odb_file eq "" || ![file readable $odb_file]} {
  puts "ERROR no readable database in BUS_ODB ($odb_file)"
  exit 2
}
if {[setting FLOW_HOME ""] eq ""} {
  puts "ERROR FLOW_HOME is not set, so the platform files cannot be found"
  exit 2
}
if {[catch {read_plan $plan_file} plan]} {
  puts "ERROR $plan"
  exit 2
}
puts "Read [llength $plan] plan rows from $plan_file"

# Read the design at the slow corner
set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,SLVT}_SS_*.lib*]] {
  read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
puts "Reading $odb_file"
read_db $odb_file
set block [ord::get_db_block]

# Find out how far the database went
set routed_nets 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed_nets
  }
}
set routed [expr {$routed_nets > 0}]

# A globally routed database can be read from its routing guides (BUS_GUIDES=1), as an estimate
# that never passes: each guide box counts its longer side on its layer. Guides on M1 are left
# out, since the global router puts one on the pin layer at every pin for access.
set guides [expr {!$routed && [setting BUS_GUIDES 0]}]
if {$guides} {
  set guided_nets 0
  foreach net [$block getNets] {
    if {[llength [$net getGuides]]} {
      incr guided_nets
    }
  }
  if {!$guided_nets} {
    puts "ERROR BUS_GUIDES is set, but $odb_file holds no routing guides"
    exit 2
  }
  puts "Reading layers from the routing guides of $guided_nets nets"
}

# Time routed wires from the extracted parasitics and placed cells from estimates
# The parasitics are read before the constraints: the port budgets count from the mean clock arrival,
# which the constraints measure on a built tree only when told, at the moment they are read. Read
# first, the constraints of run 17 measured that mean on wires without parasitics and took a
# reference register whose arrival on the extracted wires was 9 ps later than the one that sign-off
# takes, so the report read -1.2 ps on axi_rdata[375] where sign-off reads +7.6 ps at SS.
source $platform/setRC.tcl
if {$routed} {
  set spef_file [setting BUS_SPEF "[file rootname $odb_file].spef"]
  if {![file readable $spef_file]} {
    puts "ERROR the database is routed, but there are no parasitics in $spef_file"
    exit 2
  }
  puts "Reading parasitics from $spef_file"
  read_spef $spef_file
  set parasitics "extracted ([file tail $spef_file])"
} elseif {$guides} {
  puts "The database has no routed wires, so parasitics are estimated from the global routes"
  estimate_parasitics -global_routing
  set parasitics "global routing estimate, layers from routing guides"
} else {
  puts "The database has no routed wires, so parasitics are estimated from placement"
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
if {$routed} {
  set ::clock_tree_built 1
}
read_sdc $sdc_file

# Index instances and ports by name
# STA names carry no escapes, so the plan's expressions read like the RTL.
set cells_by_name {}
foreach cell [get_cells *] {
  dict set cells_by_name [get_full_name $cell] $cell
}
set ports_by_name {}
foreach port [get_ports *] {
  dict set ports_by_name [get_full_name $port] $port
}

# Map ports and their pins to the block terminals
proc is_port {pin} {
  return [dict exists $::ports_by_name [get_full_name $pin]]
}

proc pin_location {pin} {
  set name [get_full_name $pin]
  if {[is_port $pin]} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
      error "no layout object for $name"
    }
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
      error "port $name is not placed"
    }
    set box [$bterm getBBox]
  } else {
    set iterm [sta::sta_to_db_pin $pin]
    if {![[$iterm getInst] isPlaced]} {
      error "[[$iterm getInst] getName] is not placed"
    }
    set box [$iterm getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_net {pin} {
  if {[is_port $pin]} {
    set bterm [[ord::get_db_block] findBTerm [get_full_name $pin]]
    if {$bterm eq "NULL"} {
      error "no layout object for [get_full_name $pin]"
    }
    return [$bterm getNet]
  }
  return [[sta::sta_to_db_pin $pin] getNet]
}

# Sum the routed length of a net by layer, once per net
set net_wires {}
proc net_wire {net} {
  upvar #0 net_wires net_wires
  set name [$net getName]
  if {[dict exists $net_wires $name]} {
    return [dict get $net_wires $name]
  }
  set lengths {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          continue
        }
        dict incr lengths [[$shape getTechLayer] getName] [$shape getLength]
      }
    }
  }
  if {$wire eq "NULL" && $::guides} {
    foreach guide [$net getGuides] {
      if {[[$guide getLayer] getName] eq "M1"} {
        continue
      }
      set box [$guide getBox]
      dict incr lengths [[$guide getLayer] getName] [expr {max([$box dx], [$box dy])}]
    }
  }
  dict set net_wires $name $lengths
  return $lengths
}

# Print the range of a list
proc format_range {values digits} {
  if {![llength $values]} {
    return "none"
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [format "%.${digits}f to %.${digits}f" $low $high]
}

# Open the segment list
file mkdir $out_dir
set detail_file $out_dir/bus_segments.csv
set detail [open $detail_file w]
puts $detail "bus,segment,driver,receiver,length_um,routed_um,layers,main_share,slack_ps,nets"

set summary {}
set dbu [$block getDefUnits]

foreach row $plan {
  set bus [dict get $row bus]
  set segment [dict get $row segment]
  set label "$bus $segment"
  puts "Tracing $label"

  # Find the driving pins
  set drivers {}
  dict for {name port} $ports_by_name {
    if {[regexp -- [dict get $row from] $name] && [get_property $port direction] eq "input"} {
      lappend drivers [list $port -from]
    }
  }
  dict for {name cell} $cells_by_name {
    if {[regexp -- [dict get $row from] $name]} {
      foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        lappend drivers [list $pin -through]
      }
    }
  }

  # Follow each driver through the logic to the receiving registers, macros and ports
  set pairs {}
  foreach item $drivers {
    lassign $item driver start
    set receivers {}
    foreach endpoint [get_fanout -from $driver -flat -endpoints_only -trace_arcs all] {
      if {[regexp -- [dict get $row to] [get_full_name $endpoint]]} {
        lappend receivers $endpoint
      }
    }
    if {![llength $receivers]} {
      continue
    }

    # Time every receiver of this driver in one search
    # The next search frees the paths of this one, so their slack and nets are taken at once.
    set driver_name [get_full_name $driver]
    set ends [find_timing_paths $start $driver -to $receivers -path_delay max \
      -group_path_count [expr {4 * [llength $receivers] + 10}] -endpoint_path_count 1 -unique_paths_to_endpoint]
    set timed {}
    foreach end $ends {
      set nets {}
      foreach pin [[$end path] pins] {
        set net [pin_net $pin]
        if {$net ne "NULL" && $net ni $nets} {
          lappend nets $net
        }
        if {[get_full_name $pin] eq $driver_name} {
          break
        }
      }
      dict set timed [get_full_name [$end pin]] [list [get_property $end slack] $nets]
    }
    foreach receiver $receivers {
      set name [get_full_name $receiver]
      if {![dict exists $timed $name]} {
        miss "$label: no timed path from $driver_name to $name"
        continue
      }
      lappend pairs [list $driver $receiver {*}[dict get $timed $name]]
    }
  }
  puts "  [llength $drivers] driving pins, [llength $pairs] segments"

  # Measure each segment
  set allowed [expand_layers [dict get $row layers]]
  set main [dict get $row main_layers]
  set main [expr {$main eq "any" ? $allowed : [expand_layers $main]}]
  set lengths {}
  set routed_lengths {}
  set shares {}
  set slacks {}
  set used {}
  set foreign {}
  foreach pair $pairs {
    lassign $pair driver receiver slack nets
    lassign [pin_location $driver] x0 y0
    lassign [pin_location $receiver] x1 y1
    set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
    lappend lengths $length
    set wire_lengths {}
    foreach net $nets {
      dict for {layer value} [net_wire $net] {
        dict incr wire_lengths $layer $value
      }
    }
    set total 0
    set on_main 0
    dict for {layer value} $wire_lengths {
      incr total $value
      if {$layer in $main} {
        incr on_main $value
      }
      dict set used $layer 1
      if {$layer ni $allowed} {
        dict set foreign $layer 1
      }
    }
    if {$total > 0} {
      set share [expr {$on_main / double($total)}]
      lappend routed_lengths [um $total]
      lappend shares $share
      set layer_text [join [lsort [dict keys $wire_lengths]] " "]
      set routed_text [format %.2f [um $total]]
      set share_text [format %.2f $share]
    } else {
      set layer_text "not routed"
      set routed_text ""
      set share_text ""
    }
    lappend slacks $slack
    puts $detail [join [list $bus $segment [get_full_name $driver] [get_full_name $receiver] [format %.2f $length] \
      $routed_text $layer_text $share_text [format %.1f $slack] [join [lmap net $nets {$net getName}] " "]] ,]
  }

  # Compare with the plan
  set planned_pairs [expr {int([dict get $row pairs])}]
  if {[llength $pairs] != $planned_pairs} {
    miss "$label: [llength $pairs] segments where the plan has $planned_pairs"
  }
  if {[llength $lengths]} {
    set low [expr {[dict get $row min_um] - [dict get $row tolerance_um]}]
    set high [expr {[dict get $row max_um] + [dict get $row tolerance_um]}]
    set outside [llength [lmap length $lengths {expr {$length < $low || $length > $high ? 1 : [continue]}}]]
    if {$outside > 0} {
      miss [format "%s: %d of %d segments outside the planned %s to %s um within %s um (%.1f to %.1f um)" $label \
        $outside [llength $lengths] [dict get $row min_um] [dict get $row max_um] [dict get $row tolerance_um] \
        [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths]]
    }
    set failing [llength [lmap slack $slacks {expr {$slack < 0 ? 1 : [continue]}}]]
    if {$failing > 0} {
      miss [format "%s: %d segments miss setup, worst slack %.1f ps" $label $failing [tcl::mathfunc::min {*}$slacks]]
    }
  }
  if {[llength $routed_lengths] < [llength $pairs]} {
    miss "$label: [expr {[llength $pairs] - [llength $routed_lengths]}] of [llength $pairs] segments are not routed, so their layers are unknown"
  }
  if {[dict size $foreign]} {
    miss "$label: wires on [join [lsort [dict keys $foreign]] {, }], outside the planned [dict get $row layers]"
  }
  if {[llength $shares] && [dict get $row main_layers] ne "any" && [tcl::mathfunc::min {*}$shares] < 0.5} {
    miss [format "%s: only %.0f%% of one segment's wire on %s" $label [expr {100 * [tcl::mathfunc::min {*}$shares]}] [dict get $row main_layers]]
  }

  lappend summary [list $bus $segment [llength $pairs] $planned_pairs \
    [format_range $lengths 1] "[dict get $row min_um] to [dict get $row max_um]" \
    [expr {($routed || $guides) ? [format_range $routed_lengths 1] : "not routed"}] \
    [expr {[dict size $used] ? [join [lsort [dict keys $used]] " "] : "not routed"}] \
    [expr {[dict get $row main_layers] eq "any" ? [dict get $row layers] : "[dict get $row main_layers] of [dict get $row layers]"}] \
    [format_range $slacks 1] [dict get $row planned_slack_ps]]
}
close $detail

# Write the summary
set format "%-6s %-19s %11s %-15s %-11s %-15s %-18s %-15s %-15s %s"
set lines [list "Bus segments of $odb_file" \
  "Plan table $plan_file, constraints $sdc_file, SS corner, parasitics: $parasitics" \
  "Length is the Manhattan distance between the two pins. Routed length sums the nets of the path, branches included." \
  "" \
  [format $format Bus Segment Segments Length Planned Routed Layers Planned Slack Planned] \
  [format $format "" "" "" (um) (um) (um) "" "" (ps) (ps)]]
foreach line $summary {
  lassign $line bus segment count planned_count length planned_length routed layers planned_layers slack planned_slack
  lappend lines [format $format $bus $segment "$count/$planned_count" $length $planned_length $routed $layers $planned_layers $slack $planned_slack]
}
lappend lines "" "$failures misses"
set report_file $out_dir/bus_report.txt
set report [open $report_file w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
puts "Wrote $report_file and $detail_file"

if {$guides} {
  puts "BUS REPORT ESTIMATE: $failures misses on routing guides (an estimate, never a pass)"
  exit 1
}
if {$failures > 0} {
  puts "BUS REPORT FAIL: $failures misses"
  exit 1
}
puts "BUS REPORT PASS"
exit 0
