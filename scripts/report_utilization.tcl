# Moquegua-MCT utilization report

proc cannot_judge {text} {
  puts "FAIL  utilization cannot be read: $text"
  exit 1
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDefUnits])}]
}

# Read the database
if {![info exists ::env(REPORT_ODB)]} {
  cannot_judge "REPORT_ODB names no database"
}
set odb_file $::env(REPORT_ODB)
if {![file readable $odb_file]} {
  cannot_judge "$odb_file does not exist"
}
puts "Reading $odb_file"
if {[catch {read_db $odb_file} message]} {
  cannot_judge "$odb_file could not be read ($message)"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  cannot_judge "$odb_file holds no block"
}

# Measure the outline
set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
if {[$die area] <= 0 || $core_area <= 0} {
  cannot_judge "the die or the core has no area"
}

# Sort the instances
# Fill and decap cells are left out of the cell area, because they only take up sites that logic left free. Taps are kept in.
set counts {macros 0 logic 0 taps 0 fill 0}
set areas {macros 0.0 logic 0.0 taps 0.0 fill 0.0}
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set type [$master getType]
  if {[$master isBlock]} {
    set kind macros
  } elseif {$type in {CORE_SPACER CORE_FEEDTHROUGH} || [regexp {^(FILLER|DECAP)} $name]} {
    set kind fill
  } elseif {[string match ENDCAP* $type] || $type in {CORE_WELLTAP CORE_ANTENNACELL} || [string match TAPCELL* $name]} {
    set kind taps
  } else {
    set kind logic
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
  dict incr counts $kind
  dict set areas $kind [expr {[dict get $areas $kind] + [um [$master getWidth]] * [um [$master getHeight]]}]
}
if {[dict get $counts logic] == 0} {
  cannot_judge "$odb_file holds no standard cells"
}
set macro_area [dict get $areas macros]
set cell_area [expr {[dict get $areas logic] + [dict get $areas taps]}]
set free_area [expr {$core_area - $macro_area}]
if {$free_area <= 0} {
  cannot_judge "the macros cover the whole core"
}

# Print the outline
puts ""
puts [format "%-34s %10s %10s %12s" Outline "Width um" "Height um" "Area um2"]
puts [format "%-34s %10.3f %10.3f %12.1f" Die [um [$die dx]] [um [$die dy]] [expr {[um [$die dx]] * [um [$die dy]]}]]
puts [format "%-34s %10.3f %10.3f %12.1f" Core [um [$core dx]] [um [$core dy]] $core_area]

# Print the areas
puts ""
puts [format "%-34s %10s %12s" Instances Count "Area um2"]
puts [format "%-34s %10d %12.1f" "Standard cells, physical-only out" [dict get $counts logic] [dict get $areas logic]]
puts [format "%-34s %10d %12.1f" "Taps and end caps" [dict get $counts taps] [dict get $areas taps]]
puts [format "%-34s %10d %12.1f" "Fill and decap (not counted)" [dict get $counts fill] [dict get $areas fill]]
puts [format "%-34s %10d %12.1f" Macros [dict get $counts macros] $macro_area]
if {$unplaced > 0} {
  puts "$unplaced instances are not placed, and their area is counted all the same."
}

# Print the utilization
set with_macros [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set without_macros [expr {100.0 * $cell_area / $free_area}]
puts ""
puts [format "%-50s %7s" Utilization Percent]
puts [format "%-50s %7.1f" "Cells, taps and macros against the core" $with_macros]
puts [format "%-50s %7.1f" "Cells and taps against the core less the macros" $without_macros]
puts ""
puts "The specification's starting utilization is 56% with the macros. It sizes the outline at synthesis,"
puts "so the figure above is reported against it and not judged."
puts [format "PASS  utilization read: %.1f%% with the macros, %.1f%% of the core less the macros, %d cells" \
  $with_macros $without_macros [dict get $counts logic]]
