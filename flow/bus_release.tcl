# Moquegua-MCT bus fences after global placement

set block [ord::get_db_block]

# Close the blockages that the fences opened
set closed 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] == 100} {
    $blockage setMaxDensity 0
    incr closed
  }
}
puts "Closed $closed placement blockages again"

# Drop the fences before legalization
# Legalization keeps every other cell out of a fence, and the port and repair buffers that
# belong beside the bus registers then had no site within reach (DPL-0036 on 495 buffers). The
# registers stay where global placement put them, and legalization moves them by a few sites.
set dropped 0
foreach group [$block getGroups] {
  if {![string match bus_* [$group getName]]} {
    continue
  }
  set region [$group getRegion]
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
  incr dropped
}
puts "Dropped $dropped bus fences"
