# Moquegua-MCT blockages after global placement

# Close the blockages that the fences opened
set closed 0
foreach blockage [[ord::get_db_block] getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] == 100} {
    $blockage setMaxDensity 0
    incr closed
  }
}
puts "Closed $closed placement blockages again"
