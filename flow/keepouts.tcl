# Keep-outs around the macros, laid after the stock macro step
set block [ord::get_db_block]

# The stock step ties soft blockages to each fixed macro and fills the narrow channels between them,
# which keeps the macros' own registers out of their channels. They are taken away, since the rows
# are already cut around the macros and that keeps cells off the macro pins.
foreach blockage [$block getBlockages] {
  if {[$blockage getInstance] ne "NULL"} {
    odb::dbBlockage_destroy $blockage
  }
}

# A channel carries the wires of every macro pin that faces it (420 in a staging channel), so the
# placer may fill it only half.
foreach box $::macro_channels {
  create_blockage -region $box -max_density 50
}
