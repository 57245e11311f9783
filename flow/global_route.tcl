# Moquegua-MCT global routing capacities
#
# In run 4 the platform's flat adjustment of 0.25 let global routing load M2 to 89-99% of its
# tracks over the logic bands and M3 to 45-78%, while M6 and M7 stayed nearly empty, and the
# detailed router left 14,493 M3 shorts after two iterations. Less capacity on M2 and M3 here
# sends the longer connections up to M4-M7, so that the guides leave the lower layers the room
# that pin access needs. Set before global routing only, since the placer reads the platform's
# setting from the floorplan and would inflate cells by these figures. With 0.45 on M3, run 5 left an
# overflow of 5 in three GCells on the south band's edge after 30 extra iterations (M2 54%, M3 60%,
# M5 55%, M6 11% of their reduced capacity), so M3 gives back a little.
set_global_routing_layer_adjustment M2 0.60
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-M7 0.15
# The global routes may keep overflow (GLOBAL_ROUTE_ARGS, -allow_congestion). An incremental route
# after them then stops the stage (GRT-0116). Without the repair nothing changes between the
# stage's incremental calls, so they are skipped.
if {![llength [info commands ::global_route_stock]]} {
  rename ::global_route ::global_route_stock
  proc ::global_route {args} {
    if {$::env(SKIP_INCREMENTAL_REPAIR) && ("-start_incremental" in $args || "-end_incremental" in $args)} {
      puts "Skipped global_route $args: nothing has changed since the global route"
      return
    }
    uplevel 1 [list ::global_route_stock {*}$args]
  }
}

# The bus layer settings (flow/bus_layers.tcl) are applied only when BUS_LAYERS_TCL names them.
if {[env_var_exists_and_non_empty BUS_LAYERS_TCL]} {
  source $::env(BUS_LAYERS_TCL)
}

# The repair on the global routes holds its own hold margin (GRT_HOLD_SLACK_MARGIN in
# flow/config.mk); the tree's repair keeps HOLD_SLACK_MARGIN.
if {[env_var_exists_and_non_empty GRT_HOLD_SLACK_MARGIN]} {
  set ::env(HOLD_SLACK_MARGIN) $::env(GRT_HOLD_SLACK_MARGIN)
  puts "Hold margin of the repair on the global routes: $::env(HOLD_SLACK_MARGIN) ps"
}
