# The legaliser takes a partial blockage for a hard one and would clear the channels, so the
# channel blockages end once global placement has spread the cells. The room they kept free
# then takes the buffers that repair and hold fixing put at the SRAM pins.
set released 0
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
    incr released
  }
}
puts "channel blockages released: $released"
