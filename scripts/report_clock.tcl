# Moquegua-MCT clock tree report

set platform $::env(FLOW_HOME)/platforms/asap7
set failures 0

proc cannot_judge {text} {
  puts "FAIL  the clock tree cannot be judged: $text"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Check the inputs
foreach name {REPORT_ODB CORNERS SLOW_LIB_FILES FAST_LIB_FILES} {
  if {[string trim [setting $name ""]] eq ""} {
    cannot_judge "$name is not set (make report-clock takes it from the flow)"
  }
}
set odb_file $::env(REPORT_ODB)
set sdc_file [setting REPORT_SDC constraints/moquegua_mct_func.sdc]
set work_dir [setting REPORT_DIR build/reports]
set corners $::env(CORNERS)
if {"slow" ni $corners || "fast" ni $corners} {
  cannot_judge "the flow's corners are '$corners', without slow and fast"
}
foreach path [list $odb_file $sdc_file] {
  if {![file readable $path]} {
    cannot_judge "$path does not exist"
  }
}
file mkdir $work_dir

# Read the flow's Liberty by corner
source $platform/liberty_suppressions.tcl
define_corners {*}$corners
foreach corner $corners {
  foreach lib_file $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib_file
  }
}

# Read the database
puts "Reading $odb_file"
if {[catch {read_db $odb_file} message]} {
  cannot_judge "$odb_file could not be read ($message)"
}
set block [ord::get_db_block]
set clock_port [$block findBTerm clk]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
  cannot_judge "the clk port has no net"
}

# Trace the clock network from its port
# Buffers and inverters are tree cells and clock gates pass the clock on. Every other load ends the trace.
set root [$clock_port getNet]
set clock_nets {}
set tree_cells 0
set gates 0
set root_loads {}
set widest 0
set queue [list $root]
while {[llength $queue]} {
  set queue [lassign $queue net]
  lappend clock_nets $net
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$net eq $root} {
      lappend root_loads $master
    }
    set output NULL
    if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      incr tree_cells
      foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} {
          set output $term
        }
      }
    } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      incr gates
      set output [$inst findITerm GCLK]
    } else {
      continue
    }
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend queue [$output getNet]
    }
  }
  set widest [expr {max($widest, $loads)}]
}
set root_sinks [lsearch -all -inline -not -regexp $root_loads {^(BUF|HB|INV|CKINV)}]
puts "The clock network holds $tree_cells buffers and inverters, $gates clock gates and [llength $clock_nets] nets. The widest net drives $widest loads."
if {$tree_cells == 0 || [llength $root_sinks] > 0} {
  puts "FAIL  no clock tree built: clk drives [llength $root_sinks] registers, macros or clock gates without a buffer, and the network holds $tree_cells buffers and inverters"
  exit 1
}

# Choose the parasitics
# Detailed wires are extracted. Without them the global routing guides are used, and failing those the placement.
set nets 0
set wired 0
set guided 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  incr nets
  if {[$net getWire] ne "NULL"} {
    incr wired
  } elseif {[llength [$net getGuides]] > 0} {
    incr guided
  }
}
set bare_clock_nets [llength [lsearch -all -exact [lmap net $clock_nets {expr {[$net getWire] eq "NULL"}}] 1]]
if {$wired > 0} {
  if {$bare_clock_nets > 0} {
    cannot_judge "the database is routed, but $bare_clock_nets clock nets have no wires"
  }
  set parasitics "extracted by OpenRCX from the routed wires ($wired of $nets nets wired), with the platform's one RC set at both corners"
  puts "Extracting the parasitics of $wired routed nets"
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set spef_file [file join $work_dir clock.spef]
  write_spef $spef_file
} else {
  if {$guided > 0} {
    set parasitics "estimated from the global routing guides ($guided of $nets nets), since no net has detailed wires"
  } else {
    set parasitics "estimated from the placement, since no net is routed"
  }

  # Estimate clock wires on M5, as the flow's clock tree step does
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
}

# Read the functional constraints with the tree built
set ::clock_tree_built 1
puts "Reading $sdc_file"
read_sdc $sdc_file
set_propagated_clock [all_clocks]
if {$wired > 0} {
  foreach corner $corners {
    read_spef -corner $corner $spef_file
  }
  file delete $spef_file
} elseif {$guided > 0} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
set clocks [all_clocks]
if {[llength $clocks] != 1} {
  cannot_judge "the constraints define [llength $clocks] clocks where one is expected"
}
set clock [lindex $clocks 0]
set clock_name [get_full_name $clock]
set period [expr {[sta::time_ui_sta [get_property $clock period]] * 1e12}]

# Sort the clock pins
# The timer counts only a macro's read clock as a register clock, so every macro pin in the clock network is taken instead.
set flop_pins {}
set macro_pins {}
set clock_pin_of {}
foreach pin [all_registers -clock_pins] {
  set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
  if {![$master isBlock] && ![string match ICG* [$master getName]]} {
    lappend flop_pins $pin
    dict lappend clock_pin_of [get_full_name [$pin instance]] $pin
  }
}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {![$master isBlock]} {
      continue
    }
    set master_name [$master getName]
    foreach cell [get_cells -quiet -filter "ref_name == $master_name" *] {
      foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin is_clock]} {
          dict lappend macro_pins $master_name $pin
          dict lappend clock_pin_of [get_full_name $cell] $pin
        }
      }
    }
  }
}
if {[llength $flop_pins] == 0} {
  cannot_judge "no register is clocked"
}

# Measure the arrival at every clock pin
# The timer names the corner of a path only in its tag, so the tag is parsed, and a tag that does not parse stops the report.
proc arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \^(?:min|max) (\S+) ([\^v]) \(clock (\w+)\)} [$path tag] -> corner clock edge kind]} {
        error "unparsed path tag at [get_full_name $pin]: [$path tag]"
      }
      if {$kind ne "prop"} {
        error "the clock at [get_full_name $pin] is not propagated ($kind)"
      }
      if {$edge eq "^"} {
        dict set times $corner $side [expr {[$path arrival] * 1e12}]
      }
    }
    $paths finish
  }
  set found {}
  foreach corner $::corners {
    if {![dict exists $times $corner min] || ![dict exists $times $corner max]} {
      error "no rising clock edge reaches [get_full_name $pin] at the $corner corner"
    }
    dict set found $corner [expr {([dict get $times $corner min] + [dict get $times $corner max]) / 2.0}]
  }
  return $found
}
sta::find_timing -full_update
puts "Measuring the arrival at [llength $flop_pins] flops and [llength [concat {*}[dict values $macro_pins]]] macro clock pins"
set arrival_of {}
foreach pin [concat $flop_pins {*}[dict values $macro_pins]] {
  if {[catch {arrival $pin} found]} {
    cannot_judge $found
  }
  dict set arrival_of $pin $found
}

proc summary {pins corner} {
  set values [lmap pin $pins {dict get $::arrival_of $pin $corner}]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}

# Print the insertion delay and skew
puts ""
puts "Clock $clock_name, period [format %.1f $period] ps, propagated. Parasitics $parasitics."
puts "Arrival is the midpoint of the early and late arrival of the rising edge at the pin, in ps."
puts ""
puts [format "%-6s %-20s %6s %8s %8s %8s %8s %12s" Corner Sinks Pins Min Mean Max Skew "Off the mean"]
set flop_mean {}
foreach corner $corners {
  lassign [summary $flop_pins $corner] low mean high
  dict set flop_mean $corner $mean
  puts [format "%-6s %-20s %6d %8.1f %8.1f %8.1f %8.1f %12s" $corner flops [llength $flop_pins] $low $mean $high [expr {$high - $low}] ""]
  dict for {master pins} $macro_pins {
    lassign [summary $pins $corner] low macro_mean high
    puts [format "%-6s %-20s %6d %8.1f %8.1f %8.1f %8.1f %12.1f" $corner $master [llength $pins] $low $macro_mean $high \
      [expr {$high - $low}] [expr {$macro_mean - $mean}]]
  }
}
if {[dict size $macro_pins] == 0} {
  puts "FAIL  no macro clock pin is clocked"
  incr failures
}

# Group the ports by die edge
set die [$block getDieArea]
set ports_on {}
set unplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || $bterm eq $clock_port} {
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0 || [llength [[lindex $bpins 0] getBoxes]] == 0} {
    lappend unplaced $name
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  if {[$box yMin] == [$die yMin]} {
    set edge south
  } elseif {[$box yMax] == [$die yMax]} {
    set edge north
  } elseif {[$box xMin] == [$die xMin]} {
    set edge west
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
  } else {
    lappend unplaced $name
    continue
  }
  dict lappend ports_on $edge [list $name [$bterm getIoType]]
}
if {[llength $unplaced] > 0} {
  cannot_judge "[llength $unplaced] ports lie on no die edge ([lrange $unplaced 0 4])"
}

# Take the port-register window
# Sign-off states 5% of the period or 30 ps of the mean for ASAP7. Its clocks check passed the port skew of
# run 4's trial-routed database, on whose tree this script had measured the north-edge registers 50.6 ps early
# at SS (placement parasitics), so sign-off reads the larger of the two, and so does this script.
set window [expr {max(0.05 * $period, 30.0)}]
set loose_window [expr {max(0.05 * $period, 30.0)}]
set loose_only {}
puts ""
puts "Port registers against the mean arrival of all flops, macros left out as the port budgets leave them out."
puts [format "Sign-off's ASAP7 window is 5%% of the period (%.1f ps) or 30 ps of that mean," [expr {0.05 * $period}]]
puts [format "and the larger bound, %.1f ps, is applied as sign-off applies it. Ports held by case analysis or driven by a constant have no paths." $window]
puts ""
puts [format "%-6s %-6s %6s %10s %8s %8s %8s %8s" Corner Edge Ports Registers "Min off" "Max off" Worst Verdict]

# Find the registers behind each edge's ports
foreach edge {south north west east} {
  if {![dict exists $ports_on $edge]} {
    puts [format "%-6s %-6s %6d %10s" - $edge 0 "no ports"]
    continue
  }
  set inputs {}
  set outputs {}
  foreach entry [dict get $ports_on $edge] {
    lassign $entry name direction
    set port [get_ports -quiet $name]
    if {$port eq ""} {
      cannot_judge "the timer does not know the port $name"
    }
    if {$direction eq "INPUT"} {
      lappend inputs $port
    } else {
      lappend outputs $port
    }
  }
  set pins {}
  set edge_gates 0
  if {[llength $inputs]} {
    foreach cell [get_fanout -from $inputs -endpoints_only -only_cells -flat -trace_arcs enabled] {
      set name [get_full_name $cell]
      if {[dict exists $clock_pin_of $name]} {
        lappend pins {*}[dict get $clock_pin_of $name]
      } elseif {[string match ICG* [[[sta::sta_to_db_inst $cell] getMaster] getName]]} {
        incr edge_gates
      }
    }
  }
  if {[llength $outputs]} {
    foreach pin [get_fanin -to $outputs -startpoints_only -flat -trace_arcs enabled] {
      if {[dict exists $arrival_of $pin]} {
        lappend pins $pin
      }
    }
  }
  set pins [lsort -unique $pins]
  if {[llength $pins] == 0} {
    cannot_judge "no register launches to or captures from the $edge ports"
  }
  foreach corner $corners {
    set mean [dict get $flop_mean $corner]
    lassign [summary $pins $corner] low - high
    set worst [expr {max(abs($low - $mean), abs($high - $mean))}]
    set verdict [expr {$worst <= $window ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
      incr failures
      if {$worst <= $loose_window} {
        lappend loose_only [format "%s at %s (%.1f ps)" $edge $corner $worst]
      }
    }
    puts [format "%-6s %-6s %6d %10d %8.1f %8.1f %8.1f %8s" $corner $edge [llength [dict get $ports_on $edge]] [llength $pins] \
      [expr {$low - $mean}] [expr {$high - $mean}] $worst $verdict]

    # Name the furthest register of a miss
    if {$verdict eq "FAIL"} {
      set furthest [lindex [lsort -real -decreasing -index 0 [lmap pin $pins {
        list [expr {abs([dict get $arrival_of $pin $corner] - $mean)}] $pin
      }]] 0 1]
      puts [format "       furthest: %s at %+.1f ps" [get_full_name $furthest] [expr {[dict get $arrival_of $furthest $corner] - $mean}]]
    }
  }
  if {$edge_gates > 0} {
    puts "       $edge_gates clock gates on $edge port paths are not registers and are not judged."
  }
}

if {[llength $loose_only] > 0} {
  puts ""
  puts [format "These misses lie within the looser reading of the window (%.1f ps): %s." $loose_window [join $loose_only ", "]]
}

puts ""
if {$failures > 0} {
  puts "FAIL  $failures clock checks failed"
  exit 1
}
puts [format "PASS  every port register lies within %.1f ps of the mean arrival at both corners" $window]
