# DESIGN
foreach library $::env(POWER_LIBS) {
  read_liberty $library
}
read_verilog $::env(POWER_TILE_NETLIST)
read_verilog $::env(POWER_TOP_NETLIST)
link_design dpd_top

# CONSTRAINTS
# The func mode holds scan_en low. Clocks are propagated once the tree is built.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built $::env(POWER_CLOCK_TREE)
read_sdc $::env(POWER_SDC)
puts "POWER clocks [expr { $::clock_tree_built ? "propagated" : "ideal" }]"

# PARASITICS
set reports $::env(POWER_REPORTS)
if { $::env(POWER_TOP_SPEF) != "" } {
  read_spef $::env(POWER_TOP_SPEF)
}
set tiles [get_cells -filter "ref_name == dpd_tile" *]
if { $::env(POWER_TILE_SPEF) != "" } {
  foreach tile $tiles {
    read_spef -path [get_full_name $tile] $::env(POWER_TILE_SPEF)
  }
}
report_parasitic_annotation > $reports/parasitics.rpt
puts "POWER tiles [llength $tiles]"

# CELL GROUPS
# The top's clock tree ahead of the root gates is its CTS buffers and the gates themselves.
# Every tile cell counts with its tile, gated tree included.
set groups {}
foreach cell [get_cells -hierarchical *] {
  if { [get_property $cell is_hierarchical] } {
    continue
  }
  set name [get_full_name $cell]
  set reference [get_property $cell ref_name]
  if { $reference == "fakeram_256x64" } {
    set group sram
  } elseif { [regexp {^gen_tile\[([0-9]+)\]\.u_tile/} $name -> lane] } {
    set group tile$lane
  } elseif { [string match ICG* $reference] || [regexp {^clk(buf|load|inv)} $name] } {
    set group top_clock
  } else {
    set group top_logic
  }
  dict lappend groups $group $cell
}
dict for {group cells} $groups {
  puts "POWER cells $group [llength $cells]"
}
set clock_pins [all_registers -clock_pins]
set scene [sta::parse_scene keys]

# WINDOWS
foreach window {load idle} {
  read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF_[string toupper $window])
  report_activity_annotation > $reports/$window.annotation.rpt
  report_activity_annotation -report_unannotated > $reports/$window.unannotated.rpt

  # A clock pin counts as covered when the simulation or the clock itself gives its activity.
  set covered 0
  foreach pin $clock_pins {
    set origin [lindex [get_property $pin activity] 2]
    if { $origin == "saif" || $origin == "clock" } {
      incr covered
    }
  }
  puts "POWER $window clock_pins [llength $clock_pins] $covered"

  # Internal, switching, leakage and total, in watts
  puts "POWER $window design [lrange [sta::design_power $scene] 0 3]"
  dict for {group cells} $groups {
    set sum {0 0 0 0}
    foreach cell $cells {
      set sum [lmap a $sum b [sta::instance_power $cell $scene] { expr { $a + $b } }]
    }
    puts "POWER $window $group $sum"
  }
  report_power -digits 6 > $reports/$window.power.rpt
}
puts "POWER done"
