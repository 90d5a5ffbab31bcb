# The ring's density cap serves global placement alone. Detailed placement reads a
# partial blockage as a hard one and would find no room for the group, so it goes here.

foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}
