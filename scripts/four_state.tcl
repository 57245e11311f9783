#!/usr/bin/env tclsh
# Four-state reset simulation

if {[llength $argv] != 3} {
  puts stderr "usage: four_state.tcl NETLIST CELLS OUT_DIR"
  exit 2
}
lassign $argv netlist cells out
set root [file dirname [file dirname [file normalize [info script]]]]
file mkdir $out

# Control outputs
# These are the handshake outputs of the interface document's port tables. Data, IDs and attributes
# are qualified by them and may be unknown, as may flops without a reset inside.
set control_outputs {
  req_ready
  rf_valid
  release_valid
  axi_awvalid
  axi_wvalid
  axi_arvalid
  axi_rready
  axi_bready
  cfg_acknowledge
}

# Run a tool with a time limit and its output in a log
proc run {step log seconds args} {
  puts "$step"
  set start [clock milliseconds]
  if {[catch {exec timeout $seconds {*}$args > $log 2>@1}]} {
    puts [exec tail -n 20 $log]
    puts "FOUR STATE FAIL: $step failed, see $log"
    exit 1
  }
  puts [format "  done in %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]
}

# Simulate in Icarus with the kit models, which keep X and Z
run "Compiling with Icarus" $out/compile.log 1800 iverilog -g2012 -o $out/four_state.vvp -s four_state_tb \
  $root/tests/gate/four_state_tb.sv $root/macros/fakeram_256x64.sv $root/macros/fakeregfile_128x64.sv \
  $cells $netlist
run "Simulating a two-edge reset and one load" $out/four_state.log 1800 vvp -n $out/four_state.vvp

# Judge from the second edge at which rst_n is sampled low
# The pin register delays the reset by one edge, so the port flops are cleared at the second low edge.
set low_edges 0
set judged 0
set released 0
set done 0
set delivered {}
array set load {}
foreach name $control_outputs {
  set unknown($name) {}
}
set log [open $out/four_state.log]
while {[gets $log line] >= 0} {
  if {$line eq "RESET DONE"} {
    set done 1
    continue
  }
  if {[regexp {^LOAD (ACCEPTED|SENT|ANSWERED) (\d+)} $line -> step edge]} {
    set load($step) $edge
    continue
  }
  if {![regexp {^EDGE (\d+) rst_n=([01]) (.*)$} $line -> edge rst_n values]} {
    continue
  }
  if {$rst_n eq "0"} {
    incr low_edges
  } elseif {$low_edges >= 2} {
    incr released
  }
  if {$low_edges < 2} {
    continue
  }
  incr judged
  foreach name $control_outputs {
    if {![regexp "(?:^| )$name=(\\S+)" $values -> value]} {
      puts "FOUR STATE FAIL: the bench prints no $name, see $out/four_state.log"
      exit 1
    }
    set last($name) $value
    if {$name eq "rf_valid" && $value eq "1" && $delivered eq ""} {
      set delivered $edge
    }
    if {![regexp {^[01]+$} $value]} {
      lappend unknown($name) [list $edge $value]
    }
  }
}
close $log
if {!$done || $released == 0} {
  puts "FOUR STATE FAIL: the bench ended early, see $out/four_state.log"
  exit 1
}

# Report each output
puts "Judged $judged edges, $released of them after reset, from the second low edge of rst_n"
set failed {}
foreach name $control_outputs {
  if {[llength $unknown($name)] == 0} {
    puts [format "  %-16s known at every edge, %s at the end" $name $last($name)]
  } else {
    lassign [lindex $unknown($name) 0] edge value
    puts [format "  %-16s UNKNOWN at %d edges, first at edge %d (%s)" $name [llength $unknown($name)] $edge $value]
    lappend failed $name
  }
}

# The load must have passed every port, or the outputs were judged with no line to deliver
foreach step {ACCEPTED SENT ANSWERED} {
  if {[info exists load($step)]} {
    puts [format "  load %-14s at edge %d" [string tolower $step] $load($step)]
  } else {
    puts "  load never [string tolower $step]"
    lappend failed "load [string tolower $step]"
  }
}
# rf_valid printed after an edge is sampled by the receiver at the next one
if {$delivered ne "" && [info exists load(ANSWERED)] && $delivered >= $load(ANSWERED)} {
  puts [format "  line delivered at edge %d, %d edges after the R beat" [expr {$delivered + 1}] [expr {$delivered + 1 - $load(ANSWERED)}]]
} else {
  puts "  line never delivered"
  lappend failed "line delivery"
}

if {[llength $failed]} {
  puts "FOUR STATE FAIL: unknown after reset or missing: [join $failed ", "]"
  exit 1
}
puts "FOUR STATE PASS: [llength $control_outputs] control outputs known from the second reset edge on, and the load's line delivered"
