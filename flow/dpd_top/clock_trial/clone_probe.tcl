# Which step of the clock tree stage puts channel registers on a copy of a region's root
# buffer: pre_cts.tcl and clock_tree_synthesis as the stage runs them on 3_place, with the tree
# builder's debug group "clock gate cloning" on, then every instance named clone* with the pins
# that it drives. Nothing is written. run.sh clone-probe WORK.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source flow/dpd_top/pre_cts.tcl
repair_clock_inverters
set_dont_use $::env(DONT_USE_CELLS)
set_debug_level CTS "clock gate cloning" 1
clock_tree_synthesis {*}$::env(CTS_ARGS)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if { ![string match clone* [$inst getName]] } {
    continue
  }
  set in [[$inst findITerm A] getNet]
  set out [[$inst findITerm Y] getNet]
  puts "PROBE [$inst getName] ([[$inst getMaster] getName]) from [$in getName] drives [$out getName]:"
  foreach iterm [$out getITerms] {
    if { [$iterm getInst] != $inst } {
      set box [[$iterm getInst] getBBox]
      puts [format "PROBE   %s/%s at (%.1f, %.1f) um" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
        [expr { [$box xMin] / 1000.0 }] [expr { [$box yMin] / 1000.0 }]]
    }
  }
}
