#!/usr/bin/env tclsh
# Scan shift simulation

if {[llength $argv] != 4} {
  puts stderr "usage: scan_shift.tcl NETLIST CELLS CHAIN_REPORT OUT_DIR"
  exit 2
}
lassign $argv netlist cells chain_report out
set root [file dirname [file dirname [file normalize [info script]]]]
file mkdir $out
set problems 0

proc problem {message} {
  puts "FAIL $message"
  incr ::problems
}

# Run a tool with a time limit and its output in a log
# A tool that exits non-zero or runs out of time stops the check.
proc run {step log seconds args} {
  puts "$step"
  set start [clock milliseconds]
  if {[catch {exec timeout $seconds {*}$args > $log 2>@1}]} {
    puts [exec tail -n 20 $log]
    puts "SCAN SHIFT FAIL: $step failed, see $log"
    exit 1
  }
  puts [format "  done in %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]
}

# Read the chains as the flow stitched them
set chain_count 16
puts "Reading $chain_report"
set report [open $chain_report]
if {[gets $report] ne "chain length inverted first last"} {
  puts "SCAN SHIFT FAIL: $chain_report has no chain table"
  exit 1
}
set lengths {}
while {[gets $report line] >= 0} {
  if {![regexp {^(\d+) (\d+) (yes|no) \S+ \S+$} $line -> chain length inverted]} {
    puts "SCAN SHIFT FAIL: unreadable line in $chain_report: $line"
    exit 1
  }
  if {($length % 2 == 1) != ($inverted eq "yes")} {
    problem "chain $chain has $length flops but inverted is $inverted"
  }
  dict set lengths $chain $length
}
close $report
for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {![dict exists $lengths $chain]} {
    puts "SCAN SHIFT FAIL: chain $chain is missing from $chain_report"
    exit 1
  }
}
if {[dict size $lengths] != $chain_count} {
  puts "SCAN SHIFT FAIL: $chain_report lists [dict size $lengths] chains, not $chain_count"
  exit 1
}

# Count the flops of the netlist
# Every flop must be a scan flop, and every scan flop must be on one of the chains.
set file [open $netlist]
set text [read $file]
close $file
set scan_flops [regexp -all -line {^\s*SDF[HL]x\d+_ASAP7_75t_\w+\s} $text]
set plain_flops [regexp -all -line {^\s*(DFF|DHL|DLL)\w*_ASAP7_75t_\w+\s} $text]
unset text
set chained [tcl::mathop::+ {*}[dict values $lengths]]
puts "Netlist has $scan_flops scan flops and $plain_flops other flops or latches, the chains hold $chained"
if {$plain_flops > 0} {
  problem "$plain_flops flops or latches are not scan flops"
}
if {$scan_flops != $chained} {
  problem "the netlist has $scan_flops scan flops and the chains $chained"
}

# Shift long enough to see a chain twice its stitched length
set longest [tcl::mathfunc::max {*}[dict values $lengths]]
set window 200
set cycles [expr {2 * $longest + $window}]

# Simulate in Verilator
set sources [list $root/tests/gate/scan_shift_tb.sv $root/macros/fakeram_256x64.sv \
  $root/macros/fakeregfile_128x64.sv $cells $netlist]
run "Compiling with Verilator on 4 threads" $out/compile.log 3600 verilator --binary -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ns/1ps --top-module scan_shift_tb -j 4 -o scan_shift --Mdir $out/obj \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE=" {*}$sources
run "Shifting $cycles cycles" $out/shift.log 600 $out/obj/scan_shift +cycles=$cycles

# Collect each chain's bits in and out
set log [open $out/shift.log]
set done 0
set count 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bits_in($chain) ""
  set bits_out($chain) ""
}
while {[gets $log line] >= 0} {
  if {[regexp {^SHIFT \d+ ([01]{16}) ([01]{16})$} $line -> word_in word_out]} {
    incr count
    for {set chain 0} {$chain < $chain_count} {incr chain} {
      append bits_in($chain) [string index $word_in [expr {15 - $chain}]]
      append bits_out($chain) [string index $word_out [expr {15 - $chain}]]
    }
  } elseif {$line eq "SHIFT DONE"} {
    set done 1
  }
}
close $log
if {!$done || $count != $cycles} {
  puts "SCAN SHIFT FAIL: the bench stopped after $count of $cycles cycles, see $out/shift.log"
  exit 1
}

# Find the delay and polarity at which scan_out repeats scan_in
# Returns {length inverted}, or {} when no delay up to the window's start reproduces the pattern.
proc measure {bits_in bits_out} {
  set last [expr {[string length $bits_in] - $::window}]
  for {set delay 0} {$delay <= $last} {incr delay} {
    set seen [string range $bits_out $delay end]
    set sent [string range $bits_in 0 end-$delay]
    if {$seen eq $sent} {
      return [list $delay 0]
    }
    if {$seen eq [string map {0 1 1 0} $sent]} {
      return [list $delay 1]
    }
  }
  return {}
}

# Judge each chain
# A chain that does not repeat its own input is compared with the other inputs, to show a crossed stitch.
set broken {}
puts [format "%5s %8s %8s  %s" chain stitched measured result]
dict for {chain length} $lengths {
  set measured [measure $bits_in($chain) $bits_out($chain)]
  set source $chain
  if {$measured eq ""} {
    foreach other [dict keys $lengths] {
      if {$other != $chain} {
        set measured [measure $bits_in($other) $bits_out($chain)]
        if {$measured ne ""} {
          set source $other
          break
        }
      }
    }
  }
  set tail [string range $bits_out($chain) $length end]
  if {$measured eq [list $length [expr {$length % 2}]] && $source == $chain} {
    set result "PASS, [expr {$length % 2 ? "inverted" : "not inverted"}]"
  } elseif {$measured ne ""} {
    lassign $measured delay inverted
    set result "FAIL, repeats scan_in\[$source\] after $delay [expr {$delay == 1 ? "flop" : "flops"}], [expr {$inverted ? "inverted" : "not inverted"}]"
  } elseif {[regexp {^(0+|1+)$} $tail]} {
    set result "FAIL, scan_out stuck at [string index $tail 0]"
  } else {
    set result "FAIL, scan_out repeats no scan_in at any delay"
  }
  if {![string match PASS* $result]} {
    lappend broken $chain
  }
  puts [format "%5d %8d %8s  %s" $chain $length [expr {$measured eq "" ? "-" : [lindex $measured 0]}] $result]
}

if {[llength $broken] || $problems} {
  puts "SCAN SHIFT FAIL: broken chains: [expr {[llength $broken] ? [join $broken ", "] : "none"}], other problems: $problems"
  exit 1
}
puts "SCAN SHIFT PASS: $chain_count chains, $chained flops"
