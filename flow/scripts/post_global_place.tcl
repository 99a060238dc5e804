# After global placement

# Stitch the scan chains by location
source [file join [file dirname [info script]] scan_stitch.tcl]

# Free the room in front of the macro pins
# The detailed placer takes a partial blockage as a hard one and would empty
# it. Global placement has kept the room sparse, so the blockages go now and
# the hold buffers after the clock tree can use it.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}
