# Moquegua-MCT Vt mix report

proc cannot_judge {text} {
  puts "FAIL  the Vt mix cannot be judged: $text"
  exit 1
}

# Take the SLVT limit
# A limit given in REPORT_SLVT_LIMIT can only tighten the specification's 32%.
set slvt_limit 32.0
if {[info exists ::env(REPORT_SLVT_LIMIT)] && $::env(REPORT_SLVT_LIMIT) ne ""} {
  set given $::env(REPORT_SLVT_LIMIT)
  if {![string is double -strict $given] || $given < 0.0 || $given > $slvt_limit} {
    cannot_judge "REPORT_SLVT_LIMIT=$given is not a share between 0 and 32"
  }
  set slvt_limit [expr {double($given)}]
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

# Count the cells by flavor
# Physical-only cells (taps, end caps, fill, decap, and any master without a signal pin) carry no logic and are left out.
set flavors {L LVT SL SLVT R RVT SRAM SRAM}
set counts {LVT 0 SLVT 0 RVT 0 SRAM 0}
set physical 0
set macros 0
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set type [$master getType]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  set signal_pins [llength [lsearch -all -inline -not -regexp [lmap mterm [$master getMTerms] {$mterm getSigType}] {^(POWER|GROUND)$}]]
  if {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL CORE_FEEDTHROUGH} || [string match ENDCAP* $type]
      || [regexp {^(TAPCELL|FILLER|DECAP)} $name] || $signal_pins == 0} {
    incr physical
    continue
  }
  if {[regexp {_ASAP7_75t_(L|SL|R|SRAM)$} $name -> suffix]} {
    dict incr counts [dict get $flavors $suffix]
  } else {
    dict set unknown $name 1
  }
}
if {[dict size $unknown] > 0} {
  cannot_judge "[dict size $unknown] masters have no ASAP7 Vt suffix ([lrange [dict keys $unknown] 0 4])"
}
set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
  cannot_judge "$odb_file holds no standard cells"
}

# Print the mix
puts ""
puts [format "%-8s %10s %8s" Flavor Cells Percent]
dict for {flavor count} $counts {
  puts [format "%-8s %10d %8.2f" $flavor $count [expr {100.0 * $count / $total}]]
}
puts [format "%-8s %10d %8.2f" Total $total 100.0]
puts ""
puts "Cells are counted by instance. $physical physical-only cells (TAPCELL, FILLER, DECAP and the like) and $macros macros are left out."

# Judge the SLVT share
set slvt_share [expr {100.0 * [dict get $counts SLVT] / $total}]
if {$slvt_share > $slvt_limit} {
  puts [format "FAIL  SLVT is %.2f%% of %d cells, above %g%%" $slvt_share $total $slvt_limit]
  exit 1
}
puts [format "PASS  SLVT is %.2f%% of %d cells, at most %g%%" $slvt_share $total $slvt_limit]
