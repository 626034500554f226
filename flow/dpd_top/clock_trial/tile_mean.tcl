# The tile's register mean insertion delay: the mean arrival of the rising clock edge at the
# tile's register clock pins after its clk pin, at the slow corner on its extraction, without
# derates and with an ideal edge at the pin, as its views are written. The clock tree stage
# balances each tile pin with the midpoint of the slow view's clock tree paths; the aim of the
# clock specification is on the register mean.
#
# Run through the flow's `run` target with the tile's configuration, and
#   TILE_MEAN_ODB   database, relative to the results folder
#   TILE_MEAN_SDC   an SDC without set_driving_cell, relative to the results folder
#   TILE_MEAN_SPEF  its extraction
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TILE_MEAN_ODB) $::env(TILE_MEAN_SDC)
unset_timing_derate
set_propagated_clock [all_clocks]
read_spef $::env(TILE_MEAN_SPEF)

set times {}
foreach pin [all_registers -clock_pins] {
  if { [string match ICG* [[[$pin instance] cell] name]] } {
    continue
  }
  lappend times [get_property $pin arrival_max_rise]
}
if { [llength $times] == 0 } {
  utl::error FLW 969 "tile mean: no register clock pin"
}
set times [lsort -real $times]
set mean [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
puts [format "TILE_MEAN %d register clock pins, min %.1f, max %.1f, mean %.1f ps" \
  [llength $times] [lindex $times 0] [lindex $times end] $mean]
