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
report_parasitic_annotation -report_unannotated > $reports/parasitics.rpt
puts "POWER tiles [llength $tiles]"

# UNANNOTATED DRIVERS
# The tree builder's dummy loads and the SRAM read bits that nothing reads drive no load, so
# they have no wire to extract. Any other driver without parasitics, and every partly
# annotated one, is counted against the run.
set report [open $reports/parasitics.rpt]
set listing [open $reports/unannotated_drivers.txt w]
set section none
set unannotated {}
foreach line [split [read $report] "\n"] {
  if {[regexp {^Found \d+ unannotated} $line]} {
    set section wholly
    continue
  }
  if {[regexp {^Found \d+ partially} $line]} {
    set section partly
    continue
  }
  set name [string trim $line]
  if {$name eq "" || $section eq "none"} {
    continue
  }
  set level [expr {[regexp {^gen_tile\\\[[0-9]+\\\]\.u_tile/} $name] ? "tile" : "top"}]
  set pin [get_pins -quiet $name]
  set net [get_nets -quiet -of_objects $pin]
  if {$section eq "partly"} {
    set reason partly
  } elseif {$pin eq ""} {
    set reason unknown
  } elseif {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    set reason loaded
  } elseif {[llength [get_property $pin clocks]] > 0} {
    set reason clock_load
  } else {
    set reason unread
  }
  puts $listing "$reason $level $name"
  dict incr unannotated "$reason $level"
}
close $report
close $listing
dict for {key count} $unannotated {
  puts "POWER unannotated $key $count"
}

# CELL GROUPS
# Every tile cell counts with its tile, gated tree included. A top cell belongs to the clock
# network when a clock reaches its output, which takes in the root gates, the tree builder's
# buffers and the trunk, balance and repair buffers that later stages put on clock nets.
set registers {}
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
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
  } else {
    set group [expr { [dict exists $registers $name] ? "top_registers" : "top_combinational" }]
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
      if { [llength [get_property $pin clocks]] > 0 } {
        set group top_clock
      }
    }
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
