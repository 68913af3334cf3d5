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
# placer may fill it only half. The end caps at the row ends beside the macros are fixed cells, which
# the legalizer refuses under a blockage, so a column of two sites is left out at each row end (rows
# start on the site grid, up to a site off the halo).
set halo $::env(MACRO_ROWS_HALO_X)
set end_column 0.216
foreach box $::macro_channels {
  lassign $box left bottom right top
  create_blockage -region [list $left $bottom [expr {$left + $halo}] $top] -max_density 50
  create_blockage -region [list [expr {$left + $halo + $end_column}] $bottom [expr {$right - $halo - $end_column}] $top] -max_density 50
  create_blockage -region [list [expr {$right - $halo}] $bottom $right $top] -max_density 50
}
