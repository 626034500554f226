# ROWS AND TAPS
# The halo clears the vertical channels between tiles (under 12 um) in full, and any other
# row left shorter than 14 um is cut, because ASAP7 places no tap in such a row.
set block [ord::get_db_block]
set channel_x 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "dpd_tile"} continue
  set box [$inst getBBox]
  foreach other [$block getInsts] {
    if {[[$other getMaster] getName] ne "dpd_tile"} continue
    set gap [expr {[[$other getBBox] xMin] - [$box xMax]}]
    if {$gap > 0 && [[$other getBBox] yMin] == [$box yMin] && ($channel_x == 0 || $gap < $channel_x)} {
      set channel_x $gap
    }
  }
}
set dbu [$block getDbUnitsPerMicron]
set halo_x [expr {double($channel_x) / $dbu / 2 + 0.054}]
set halo_y 1.08

tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo_x \
  -halo_width_y $halo_y \
  -row_min_width 14
