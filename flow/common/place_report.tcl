# TIMING AFTER PLACEMENT
# Ideal clocks and estimated wires; hold is not repaired before the tree.
set report_file $::env(REPORTS_DIR)/3_place_timing.rpt
sta::redirect_file_begin $report_file

puts "setup, worst over the corners"
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -corner slow -group_path_count 1 \
  -fields {slew cap fanout} -digits 1

puts "setup between registers at the slow corner"
report_checks -path_delay max -corner slow -from [all_registers] -to [all_registers] \
  -group_path_count 1 -fields {slew cap fanout} -digits 1

puts "hold, worst over the corners"
report_worst_slack -min -digits 1
report_checks -path_delay min -corner fast -group_path_count 1 -digits 1

# CELL COUNT AND VT MIX
set cells 0
set flavours {}
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master isFiller] || [$master isEndCap] || [string match TAPCELL* [$master getName]] } {
    continue
  }
  incr cells
  set area [expr { $area + [$master getWidth] * [$master getHeight] }]
  if { [regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavour] } {
    dict incr flavours $flavour
  }
}
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
puts "cells $cells"
puts "cell area [format %.1f [expr { $area / $micron / $micron }]] um2"
dict for {flavour count} $flavours {
  puts "flavour $flavour $count [format %.1f [expr { 100.0 * $count / $cells }]]%"
}

sta::redirect_file_end
puts [exec cat $report_file]
