# Corridor blockages off after the grid

set block [ord::get_db_block]
set removed 0
foreach blockage [$block getObstructions] {
  if { [[[$blockage getBBox] getTechLayer] getName] eq "M6" } {
    odb::dbObstruction_destroy $blockage
    incr removed
  }
}
puts "grid: $removed corridor blockages removed"
