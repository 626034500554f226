# Threshold-voltage swap on the routed tile. LVT and SLVT cells of ASAP7 share
# their footprint and pins, so a swap leaves every wire as routed and needs
# only a new GDS. repair_timing stops with a segmentation fault on this
# database, so the cells of the failing paths are swapped here directly.
read_db $::env(ECO_IN_ODB)
foreach lib [glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_SS_nldm_*.lib*] {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc constraints/dpd_tile.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
read_spef $::env(ECO_SPEF)

# A margin of 5 ps covers the difference between the flow's extraction and sign-off's.
set margin 5.0
set swapped 0
puts [format "before: %.2f ps setup" [expr {[sta::worst_slack_cmd max] * 1e12}]]

for {set round 0} {$round < 4} {incr round} {
  set paths [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $margin]
  if { [llength $paths] == 0 } {
    break
  }
  foreach path_end $paths {
    foreach pin [[$path_end path] pins] {
      set cell [get_cells -quiet -of_objects $pin]
      if { $cell == "" } {
        continue
      }
      set inst [sta::sta_to_db_inst $cell]
      if { $inst == "NULL" } {
        continue
      }
      set master [[$inst getMaster] getName]
      if { ![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} faster] } {
        continue
      }
      set faster_master [[ord::get_db] findMaster $faster]
      if { $faster_master == "NULL" } {
        continue
      }
      $inst swapMaster $faster_master
      incr swapped
    }
  }
  puts [format "round %d: %d cells swapped so far, worst %.2f ps" $round $swapped \
    [expr {[sta::worst_slack_cmd max] * 1e12}]]
}

puts [format "after: %.2f ps setup, %d cells swapped to SLVT" [expr {[sta::worst_slack_cmd max] * 1e12}] $swapped]

write_db $::env(ECO_OUT_ODB)
write_def $::env(ECO_OUT_DEF)
write_verilog $::env(ECO_OUT_V)
