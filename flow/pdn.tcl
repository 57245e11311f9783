# Moquegua-MCT power grid

# Connect supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay M9 straps at the middle of each third of a pair column
# A third is a macro or a pin channel, so every macro and every channel gets one VDD and one VSS strap.
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDefUnits]
set third [expr {[$core dx] / double($dbu) / 9.0}]
set strap_width $::env(SUPPLY_STRAP_WIDTH)
set strap_spacing $::env(SUPPLY_STRAP_SPACING)
set strap_offset [expr {$third / 2.0 - $strap_width - $strap_spacing / 2.0}]
puts [format "M9 strap pairs every %.3f um from %.3f um" $third $strap_offset]

# Core grid
# Stacks hang from the M9 straps alone, and M8 reaches only M9, because a stack from M8 would lie along the rails and cut every M5 and M7 track under it.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_spacing -pitch $third -offset $strap_offset -extend_to_boundary

# Lay one M8 strap pair along the middle of each macro row
# The floorplan removed the channel rows beneath, because no stack can pass an M8 strap to reach a rail.
# The straps stay under 0.5 um wide, where the wide-metal spacing of 1 um does not apply, so that stacks can reach the rails close by.
set row_centres {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    set box [$inst getBBox]
    lappend row_centres [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}
set mesh_width $::env(MESH_STRAP_WIDTH)
set mesh_spacing $::env(MESH_STRAP_SPACING)
foreach centre [lsort -integer -unique $row_centres] {
  set offset [expr {($centre - [$core yMin]) / double($dbu) - $mesh_width - $mesh_spacing / 2.0}]
  puts [format "M8 strap pair at %.3f um" [expr {$centre / double($dbu)}]]
  add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch 54.0 -offset $offset -number_of_straps 1 -extend_to_boundary
}

# Connect the core grid
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch {0.114 0.114}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macro grids
# The macros' supply stripes are on M4, and stacks drop to them from the M9 straps above.
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid macros -layers {M4 M9} -cut_pitch {0.114 0.114}

# Set M8 and M9 resistance
# The platform leaves them at zero, which stops the drop analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
