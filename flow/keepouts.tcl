# Keep-outs around the macros, laid after the stock macro step
set block [ord::get_db_block]

# The stock step ties soft blockages to each fixed macro and fills the narrow channels between them,
# which keeps the macros' own registers out of their channels. They are taken away, since the rows
# are already cut around the macros and that keeps cells off the macro pins. The channels are left
# open to the placer (see the plan's floorplan section).
foreach blockage [$block getBlockages] {
  if {[$blockage getInstance] ne "NULL"} {
    odb::dbBlockage_destroy $blockage
  }
}
