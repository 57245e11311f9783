# Moquegua-MCT placement gate

set platform $::env(FLOW_HOME)/platforms/asap7
set failures 0
proc verdict {ok text} {
  upvar #0 failures failures
  if {$ok} {
    puts "PASS  $text"
  } else {
    puts "FAIL  $text"
    incr failures
  }
}

# Read the placed design at the slow corner
source $platform/liberty_suppressions.tcl
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,SLVT}_SS_*.lib*]] {
  read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_db $::env(RESULTS_DIR)/3_place.odb
set block [ord::get_db_block]

# Read the constraints
# A name that matches nothing prints an STA warning here, which the make target turns into a failure.
puts "Reading constraints from $::env(CHECK_SDC)"
read_sdc $::env(CHECK_SDC)

# Stop here for the sign-off modes
# OpenSTA passes no edge through a clock gate whose test enable is held at 1, so in shift mode the gated registers read as unclocked. Sign-off times them itself, and only the names of those files are checked here.
if {[info exists ::env(CHECK_SDC_ONLY)]} {
  puts "PASS  $::env(CHECK_SDC) was read"
  exit 0
}
source $platform/setRC.tcl
estimate_parasitics -placement

# Check for unconstrained endpoints, unclocked registers and ports without delays
verdict [check_setup -verbose] "check_setup finds nothing unconstrained"

# Check the macros
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set illegal 0
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "  $name is not fixed ([$inst getPlacementStatus])"
    incr illegal
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "  $name lies outside the core"
    incr illegal
  }
  lassign [$inst getLocation] x y
  set grid [[ord::get_db_tech] getManufacturingGrid]
  if {$x % $grid || $y % $grid} {
    puts "  $name is off the manufacturing grid"
    incr illegal
  }
  foreach other $macros {
    if {$other ne $inst && [$other getId] > [$inst getId]} {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        puts "  $name overlaps [$other getName]"
        incr illegal
      }
    }
  }
}
verdict [expr {$illegal == 0}] "[llength $macros] macros are fixed, inside the core, on grid and apart"

# Check legality of the standard cells
set legal [expr {![catch {check_placement -verbose} message]}]
verdict $legal "standard cells are legally placed"

# Check supply connections
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr open
        if {$open <= 10} {
          puts "  [$inst getName]/[[$iterm getMTerm] getName] has no $type net"
        }
      }
    }
  }
}
verdict [expr {$open == 0}] "every supply pin is on its supply net ($open open)"
foreach net {VDD VSS} {
  set ok [expr {![catch {check_power_grid -net $net} message]}]
  verdict $ok "the $net grid reaches every instance"
}

if {$failures > 0} {
  puts "$failures placement checks failed"
  exit 1
}
puts "All placement checks passed"
