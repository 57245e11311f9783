# Moquegua-MCT timing ECO in a session of its own, on the router's saved database

# For when the router's session cannot run the ECO (flow/eco.tcl) itself, such as when its memory
# would exceed the machine's: this session loads the router's database (5_2_route_drt.odb, which
# the ECO saves before any edit), runs the same ECO and writes 5_2_route.odb as the router's
# stage does. Run with make route-eco.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_drt.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_SCRIPTS_ECO)
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if {![design_is_routed]} {
  error "Design has unrouted nets."
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
