# The density limits served global placement only. The detailed placer would take them for hard
# blockages over the fixed tap cells, so they go before it runs.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}
