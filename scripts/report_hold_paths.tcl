# Hold paths with their clock arrivals

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(HOLD_ODB) $::env(HOLD_SDC)
set_propagated_clock [all_clocks]

# Take the stage's parasitics
# The tree and global routes have only an estimate; a detailed routed database is extracted.
if {[string match 4_* $::env(HOLD_ODB)]} {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} elseif {[string match 5_1_* $::env(HOLD_ODB)]} {
  estimate_parasitics -global_routing
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/[file rootname $::env(HOLD_ODB)]_hold.spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# Report the worst hold paths at FF, or those to the endpoints named
report_worst_slack -min -digits 1
if {[env_var_exists_and_non_empty HOLD_ENDPOINTS]} {
  foreach endpoint $::env(HOLD_ENDPOINTS) {
    report_checks -path_delay min -to $endpoint -format full_clock_expanded -digits 1 -corner fast
  }
} else {
  report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded -digits 1 -corner fast
}
