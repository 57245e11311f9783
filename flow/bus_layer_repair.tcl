# Moquegua-MCT bus layer repair, inside the fill stage's incremental route (flow/drc_repair.tcl)
#
# The Bus plan document (section Segments) puts the long segments of both buses on M5 to M7: at
# least half of each such segment's routed length is to lie there. The global router has no layer
# range for a signal net, and the M3 reduction in the pin channels (flow/bus_layers.tcl) leaves
# 20% of M3 there, so a few bits still cross the field, or the logic band above it, on a long
# vertical M3 run. Run 17's bus report read 13 nets in 26 segments below half (worst 20%, station
# to row 0: 86 um of M3 in the channel beside row 0 and 1 on one net).
#
# The bus report of the routed database, before this stage (BUS_LAYER_REPAIR_CSV, its segment
# list), names the segments and their nets. For each segment whose plan names main layers and
# whose share on them is below BUS_LAYER_REPAIR_SHARE, every vertical M3 guide of its nets that is
# at least BUS_LAYER_REPAIR_RUN_UM long is moved to M5, the next vertical layer up, with an M3 to
# M5 via stack wherever another guide of the net meets the run (its ends and branch points). The
# nets' wires are destroyed, and the detailed route that follows routes them in the new guides.
# The router starts every call from the global routes of all nets, so the moved guides hold.
#
# Environment: BUS_LAYER_REPAIR_CSV, BUS_LAYER_REPAIR_PLAN (the plan table), BUS_LAYER_REPAIR_SHARE
# (a fraction) and BUS_LAYER_REPAIR_RUN_UM. Sets ::bus_layer_nets {name net} for the caller.

set ::bus_layer_nets [dict create]
foreach name {BUS_LAYER_REPAIR_CSV BUS_LAYER_REPAIR_PLAN BUS_LAYER_REPAIR_SHARE BUS_LAYER_REPAIR_RUN_UM} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 540 "Bus layer repair: $name is not set."
  }
}
foreach name {BUS_LAYER_REPAIR_CSV BUS_LAYER_REPAIR_PLAN} {
  if {![file readable $::env($name)]} {
    utl::error FLW 541 "Bus layer repair: $::env($name) ($name) cannot be read."
  }
}
set bus_share_target $::env(BUS_LAYER_REPAIR_SHARE)
set bus_block [ord::get_db_block]
set bus_tech [ord::get_db_tech]
set bus_dbu [$bus_block getDefUnits]
set bus_min_run [expr {round($::env(BUS_LAYER_REPAIR_RUN_UM) * $bus_dbu)}]

# The segments whose plan names main layers
set bus_main {}
set stream [open $::env(BUS_LAYER_REPAIR_PLAN)]
set header {}
while {[gets $stream line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  set fields [split $line ,]
  if {![llength $header]} {
    set header $fields
    continue
  }
  set row [dict create]
  foreach key $header value $fields {
    dict set row $key $value
  }
  if {[dict get $row main_layers] ne "any"} {
    dict set bus_main "[dict get $row bus] [dict get $row segment]" [dict get $row main_layers]
  }
}
close $stream
if {![dict size $bus_main]} {
  utl::error FLW 542 "Bus layer repair: the plan names main layers for no segment."
}
dict for {label layers} $bus_main {
  if {$layers ne "M5-M7"} {
    utl::error FLW 543 "Bus layer repair: segment $label has main layers $layers; this repair moves runs to M5 only."
  }
}

# The segments below the share, and their nets
set stream [open $::env(BUS_LAYER_REPAIR_CSV)]
set columns [split [gets $stream] ,]
if {[lindex $columns end] ne "nets" || [lsearch $columns main_share] < 0} {
  utl::error FLW 544 "Bus layer repair: $::env(BUS_LAYER_REPAIR_CSV) has no nets or main_share column."
}
set bus_low {}
set bus_rows 0
set bus_main_nets [dict create]
while {[gets $stream line] >= 0} {
  set fields [split $line ,]
  if {[llength $fields] != [llength $columns]} {
    utl::error FLW 545 "Bus layer repair: unparsed line in $::env(BUS_LAYER_REPAIR_CSV): $line"
  }
  set row [dict create]
  foreach key $columns value $fields {
    dict set row $key $value
  }
  incr bus_rows
  set label "[dict get $row bus] [dict get $row segment]"
  if {![dict exists $bus_main $label]} {
    continue
  }
  if {[dict get $row main_share] eq ""} {
    utl::error FLW 546 "Bus layer repair: segment $label from [dict get $row driver] is not routed."
  }
  if {[dict get $row main_share] < $bus_share_target} {
    lappend bus_low $row
  }
  foreach name [regexp -all -inline {\S+} [dict get $row nets]] {
    dict set bus_main_nets $name 1
  }
}
close $stream
if {!$bus_rows} {
  utl::error FLW 547 "Bus layer repair: $::env(BUS_LAYER_REPAIR_CSV) holds no segment."
}
puts "Bus layer repair: [llength $bus_low] segments of [dict size $bus_main] planned M5-M7 classes below [format %.0f%% [expr {100 * $bus_share_target}]] on their main layers"

# Move each net's long M3 and M4 guides two layers up
# A vertical M3 run goes to M5 and a horizontal M4 run to M6, with a via stack from the old layer
# to the new one wherever another guide of the net meets the run. An M4 run that reaches over a
# macro's outline stays: it is the crossing between two macros' M4 pins in a channel.
set bus_up [dict create M3 {M4 M5 vertical} M4 {M5 M6 horizontal}]
set bus_macros {}
foreach inst [$bus_block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend bus_macros [$inst getBBox]
  }
}
proc bus_overlap {a b} {
  return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}
set bus_moved [dict create]
set bus_missing 0
set bus_run_count 0
# The nets of the low segments; the names are split on blanks, not read as a Tcl list, which would
# drop the backslashes of escaped names (run 20 missed 50 nets such as station_line_q\[66\])
set bus_names {}
foreach row $bus_low {
  lappend bus_names {*}[regexp -all -inline {\S+} [dict get $row nets]]
}
# and the output net of every data slew buffer of this stage on a net of a planned M5-M7 segment,
# at any share: that net did not exist when the segments were read, and in run 21 the one such
# net of the line station to row 1 was routed on M2 to M5, which took its segment from 78% to 37%
set bus_split 0
foreach inst [$bus_block getInsts] {
  if {![string match data_slew_split_* [$inst getName]]} {
    continue
  }
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]
  if {$in_net ne "NULL" && $out_net ne "NULL" && [dict exists $bus_main_nets [$in_net getName]]} {
    lappend bus_names [$out_net getName]
    incr bus_split
  }
}
puts "Bus layer repair: $bus_split nets of the data slew repair's buffers on bus nets of M5-M7 segments"
foreach name $bus_names {
  if {[dict exists $bus_moved $name]} {
    continue
  }
  set net [$bus_block findNet $name]
  if {$net eq "NULL"} {
    # A net that the clock slew repair of this stage split with a delay cell
    incr bus_missing
    dict set bus_moved $name 0
    continue
  }
  set guides [$net getGuides]
  set runs {}
  foreach guide $guides {
    set layer [[$guide getLayer] getName]
    if {![dict exists $bus_up $layer] || [$guide getViaLayer] ne [$guide getLayer]} {
      continue
    }
    set box [$guide getBox]
    set along [expr {[lindex [dict get $bus_up $layer] 2] eq "vertical" ? [$box dy] : [$box dx]}]
    set across [expr {[lindex [dict get $bus_up $layer] 2] eq "vertical" ? [$box dx] : [$box dy]}]
    if {$along <= $across || $along < $bus_min_run} {
      continue
    }
    set over_macro 0
    foreach macro $bus_macros {
      if {[bus_overlap $box $macro]} {
        set over_macro 1
        break
      }
    }
    if {$layer eq "M4" && $over_macro} {
      continue
    }
    lappend runs [list $guide $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $along]
  }
  set moved 0
  foreach item $runs {
    lassign $item run layer_name coords along
    lassign $coords x0 y0 x1 y1
    lassign [dict get $bus_up $layer_name] mid_name top_name
    set layer [$bus_tech findLayer $layer_name]
    set mid [$bus_tech findLayer $mid_name]
    set top [$bus_tech findLayer $top_name]
    set box [$run getBox]
    # Via stacks wherever another guide of the net meets the run
    set stacks {}
    foreach guide $guides {
      if {$guide eq $run} {
        continue
      }
      set other [$guide getBox]
      if {![bus_overlap $box $other]} {
        continue
      }
      lappend stacks [list [expr {max($x0, [$other xMin])}] [expr {max($y0, [$other yMin])}] \
        [expr {min($x1, [$other xMax])}] [expr {min($y1, [$other yMax])}]]
    }
    if {![llength $stacks]} {
      utl::error FLW 548 "Bus layer repair: the $layer_name run of net $name at [expr {$x0 / double($bus_dbu)}] [expr {$y0 / double($bus_dbu)}] meets no other guide."
    }
    odb::dbGuide_create $net $top $top [odb::new_Rect $x0 $y0 $x1 $y1] 0
    foreach stack [lsort -unique $stacks] {
      lassign $stack sx0 sy0 sx1 sy1
      odb::dbGuide_create $net $layer $mid [odb::new_Rect $sx0 $sy0 $sx1 $sy1] 0
      odb::dbGuide_create $net $mid $top [odb::new_Rect $sx0 $sy0 $sx1 $sy1] 0
    }
    incr moved $along
    incr bus_run_count
  }
  # The old runs go once every stack of the net is laid
  foreach item $runs {
    odb::dbGuide_destroy [lindex $item 0]
  }
  dict set bus_moved $name $moved
  if {$moved} {
    dict set ::bus_layer_nets $name $net
  }
}

# The share that each low segment would have if the router keeps the moved runs' length
set worst_before 1.0
set worst_after 1.0
foreach row $bus_low {
  set routed [expr {[dict get $row routed_um] * $bus_dbu}]
  set moved 0
  foreach name [regexp -all -inline {\S+} [dict get $row nets]] {
    incr moved [dict get $bus_moved $name]
  }
  set before [dict get $row main_share]
  set after [expr {min(1.0, $before + $moved / $routed)}]
  set worst_before [expr {min($worst_before, $before)}]
  set worst_after [expr {min($worst_after, $after)}]
  puts [format "Bus layer repair: %s %s, %s to %s: %.0f%% on M5-M7, %.1f um of M3 and M4 moved, about %.0f%% expected" \
    [dict get $row bus] [dict get $row segment] [dict get $row driver] [dict get $row receiver] \
    [expr {100 * $before}] [expr {$moved / double($bus_dbu)}] [expr {100 * $after}]]
}
puts [format "Bus layer repair: %d runs of %d nets moved up, %d nets of the list no longer in the database; worst share %.0f%% before, about %.0f%% expected" \
  $bus_run_count [dict size $::bus_layer_nets] $bus_missing [expr {100 * $worst_before}] [expr {100 * $worst_after}]]

# Route them again
dict for {name net} $::bus_layer_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
