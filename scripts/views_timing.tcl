# Moquegua-MCT timing model

foreach name {VIEWS_ODB VIEWS_DESIGN VIEWS_SDC VIEWS_SPEF VIEWS_LIBRARY VIEWS_LIBERTY_FILES VIEWS_OUTPUT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "$name is not set (make views sets it)"
  }
}
foreach path [concat $::env(VIEWS_ODB) $::env(VIEWS_SDC) $::env(VIEWS_SPEF) $::env(VIEWS_LIBERTY_FILES)] {
  if {![file readable $path]} {
    error "$path does not exist"
  }
}

# Read the corner's Liberty
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach library $::env(VIEWS_LIBERTY_FILES) {
  read_liberty $library
}

# Read the database and the constraints with the tree built
puts "Reading $::env(VIEWS_ODB)"
read_db $::env(VIEWS_ODB)
set ::clock_tree_built 1
puts "Reading $::env(VIEWS_SDC)"
read_sdc $::env(VIEWS_SDC)

# Release the scan enable in scan shift
# OpenSTA passes no clock edge through a clock gate whose test enable is held at 1, so with the
# scan enable held, the gated registers and the chains that start or end on them would get no arcs.
if {[info exists ::env(VIEWS_FREE_PORTS)]} {
  foreach port $::env(VIEWS_FREE_PORTS) {
    puts "Releasing $port from case analysis"
    unset_case_analysis [get_ports $port]
  }
}
set_propagated_clock [all_clocks]
puts "Reading $::env(VIEWS_SPEF)"
read_spef $::env(VIEWS_SPEF)

# Write the model
set output $::env(VIEWS_OUTPUT)
write_timing_model -library_name $::env(VIEWS_LIBRARY) -cell_name $::env(VIEWS_DESIGN) $output

# Check the model
# Every input that reaches a register needs setup and hold arcs, and every output that a register
# drives needs a clock-to-output arc, unless the mode holds the port constant.
set arcs {}
set stream [open $output]
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> model_pin]} {
    dict set arcs $model_pin {}
  } elseif {[regexp {^\s*timing_type\s*:\s*"?(\w+)} $line -> type] && [info exists model_pin]} {
    dict lappend arcs $model_pin $type
  }
}
close $stream
if {![dict size $arcs]} {
  error "$output holds no pin"
}
set registers {}
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set missing {}
set checked 0
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  set pin [sta::get_port_pin $port]
  if {$name in $clock_ports || [sta::pin_sim_logic_value $pin] in {0 1}} {
    continue
  }
  if {[get_property $port direction] eq "input"} {
    set cells [get_fanout -from $port -endpoints_only -only_cells -flat -trace_arcs enabled]
    set wanted {setup_rising hold_rising}
  } else {
    set cells [get_fanin -to $port -startpoints_only -only_cells -flat -trace_arcs enabled]
    set wanted {rising_edge}
  }
  set clocked 0
  foreach cell $cells {
    if {[dict exists $registers [get_full_name $cell]]} {
      set clocked 1
      break
    }
  }
  if {!$clocked} {
    continue
  }
  incr checked
  set found [expr {[dict exists $arcs $name] ? [dict get $arcs $name] : {}}]
  foreach type $wanted {
    if {$type ni $found} {
      lappend missing "$name $type"
    }
  }
}
if {[llength $missing]} {
  foreach entry [lrange $missing 0 19] {
    puts "FAIL  no arc: $entry"
  }
  file rename -force $output $output.failed
  error "[llength $missing] arcs missing from the model, kept as $output.failed"
}
puts "Wrote $output with the arcs of all $checked ports that reach a register"
