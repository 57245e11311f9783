# Moquegua-MCT clock tree preparation

# Take the macro clock pins off the tree
# The tree builder puts macros on a tree of their own, which is then clocked well before the registers, so the pins are hung on the register tree once it is built.
set block [ord::get_db_block]
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getName] ni {clk rclk wclk}} {
      continue
    }
    lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
puts "Took [llength $::macro_clock_pins] macro clock pins off the clock net"
if {[llength $::macro_clock_pins] != 22} {
  utl::error FLW 401 "Expected 22 macro clock pins, found [llength $::macro_clock_pins]."
}

# Estimate clock wires on M5
# The platform's clock estimate of 51 ohm/um is that of the lowest layers, and the tree's trunks run on M5 and above.
set_wire_rc -clock -layer M5
