# Partial blockages steer global placement away from the macro channels, but the detailed
# placer treats them as hard and fails on every cell left inside. They go before legalization.
set released 0
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
    incr released
  }
}
utl::info FLW 940 "released $released partial placement blockages"
