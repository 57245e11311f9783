# Moquegua-MCT timing ECO, routing session
#
# Loads the ECO's edited database (5_2_eco_edit.odb, written by flow/eco.tcl with the wires of the
# edited nets and of the nets in the detailed router's last violations destroyed, and their global
# routes updated), routes them in detail and writes 5_2_route.odb. It runs alone, so that the
# router's memory does not come on top of the edit session's parasitics and timing graph; the final
# stage's report gives the timing of the result.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_eco_edit.odb 5_1_grt.sdc
set block [ord::get_db_block]

set route_args [list -output_drc $::env(REPORTS_DIR)/5_2_eco_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty OR_SEED]} {
  lappend route_args -or_seed $::env(OR_SEED)
}
# The router runs on ECO_ROUTE_THREADS: its repair iterations on a whole routed database grew past
# the machine's memory on 8 threads in run 5.
# A routed block's ECO route can stop with DRT-1231 (a pin without an access point) on a net it did
# not touch: that net's wires are destroyed too and the router runs again, at most three times.
set_thread_count $::env(ECO_ROUTE_THREADS)
file delete -force $::env(REPORTS_DIR)/5_2_eco_drc.rpt
set route_log $::env(LOG_DIR)/5_2_eco_drt.log
for {set attempt 1} {1} {incr attempt} {
  if {![catch {tee -file $route_log [list detailed_route {*}$route_args]} route_error]} {
    break
  }
  if {$route_error ne "DRT-1231" || $attempt >= 3} {
    error "Detailed routing of the ECO stopped ($route_error) on attempt $attempt"
  }
  set stream [open $route_log]
  set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $stream]]
  close $stream
  set freed 0
  foreach {match pin} $pins {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "DRT-1231 names $pin, whose instance is not in the database"
    }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr freed
    }
  }
  if {!$freed} {
    error "DRT-1231 on attempt $attempt, and no routed net found at the pins it names"
  }
  puts "DRT-1231 on attempt $attempt: wires of $freed nets destroyed, routing again"
}
if {![design_is_routed]} {
  error "The ECO left unrouted nets"
}
set left 0
if {[file exists $::env(REPORTS_DIR)/5_2_eco_drc.rpt]} {
  set stream [open $::env(REPORTS_DIR)/5_2_eco_drc.rpt]
  set left [regexp -all {violation type:} [read $stream]]
  close $stream
}
puts "$left violations left by the ECO's router (report 5_2_eco_drc.rpt)"

orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
