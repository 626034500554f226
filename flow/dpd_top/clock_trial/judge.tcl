# Clock tree figures of one top database, for judging a clock tree against the aims of the
# clock specification (floorplan notes, Clock tree): the spread of the top's register and SRAM
# clock pins, and each tile's register mean against the top's register mean.
#
# Run through the flow's `run` target (flow/dpd_top/clock_trial/run.sh does), with
#   JUDGE_ODB      database, relative to the results folder
#   JUDGE_SDC      its SDC, relative to the results folder
#   JUDGE_WIRES    placement | global_route | spef
#   JUDGE_SPEF     the SPEF, for JUDGE_WIRES=spef
#   JUDGE_CLOCK_RC optional "R C" for the clock wire estimate (kohm and fF for each um); the
#                  clock tree stage estimates clock wires on M5 otherwise
#   JUDGE_TILE_MEAN optional insertion delay of the tile's register mean, in ps; without it a
#                  tile's register mean is its pin plus the midpoint of the slow view's clock
#                  tree paths, as the clock tree stage takes it
#   JUDGE_DERATE   1 keeps the SDC's OCV derates, as the clock tree stage times its balance
#   JUDGE_LIST     optional count of the earliest and latest register pins to list, with the
#                  net that clocks them
# Figures are arrivals of the rising clock edge at the slow corner, without derates unless
# JUDGE_DERATE=1. Each group's mean is also printed as a JUDGE_GROUP line under the name that
# the clock tree stage gives it (a region, feeder, tileN, sramN).
# clock_route.tcl sources this file in its own session after its global route, with the design
# loaded and JUDGE_WIRES=global_route.
if { ![info exists ::judge_in_session] } {
  source $::env(SCRIPTS_DIR)/load.tcl
  load_design $::env(JUDGE_ODB) $::env(JUDGE_SDC)
}
if { !([info exists ::env(JUDGE_DERATE)] && $::env(JUDGE_DERATE) eq "1") } {
  unset_timing_derate
}
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
switch $::env(JUDGE_WIRES) {
  placement {
    if { [info exists ::env(JUDGE_CLOCK_RC)] && $::env(JUDGE_CLOCK_RC) ne "" } {
      lassign $::env(JUDGE_CLOCK_RC) r c
      set_wire_rc -clock -resistance $r -capacitance $c
    } else {
      set_wire_rc -clock -layer M5
    }
    estimate_parasitics -placement
  }
  global_route {
    if { ![grt::have_routes] } {
      utl::error FLW 960 "judge: $::env(JUDGE_ODB) holds no global route"
    }
    estimate_parasitics -global_routing
  }
  spef {
    read_spef $::env(JUDGE_SPEF)
  }
  default {
    utl::error FLW 961 "judge: JUDGE_WIRES must be placement, global_route or spef"
  }
}

# get_property reads arrivals without building the timing graph, which read_spef and the global
# route estimate leave unbuilt; a timing report builds it.
report_worst_slack -max

# Clock nets below a net, through buffers, inverters and clock gates, with the register and
# SRAM clock pins that they reach. Tiles are left out: each tile pin is a group of its own.
proc walk { net } {
  set sinks {}
  set queue [list $net]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [$iterm getIoType] ne "INPUT" || $master eq "dpd_tile" } {
        continue
      }
      if { ![regexp {^(BUF|INV|ICG)} $master] } {
        lappend sinks $iterm
        continue
      }
      foreach output [$inst getITerms] {
        if { [$output getIoType] eq "OUTPUT" && [$output getNet] != "NULL" } {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $sinks
}

proc sta_pin { iterm } {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}
proc arrival_ps { pin } {
  return [get_property $pin arrival_max_rise]
}

set groups [dict create]
foreach region {south west east north channel} {
  set net [$block findNet core_clk_$region]
  if { $net == "NULL" } {
    utl::error FLW 962 "judge: no net core_clk_$region"
  }
  dict set groups $region [walk $net]
}
dict set groups feeder [walk [$block findNet feeder_clk]]

set values [dict create]
set registers {}
foreach name [dict keys $groups] {
  set list {}
  foreach iterm [dict get $groups $name] {
    set master [[[$iterm getInst] getMaster] getName]
    set value [arrival_ps [sta_pin $iterm]]
    if { $master eq "fakeram_256x64" } {
      dict lappend values sram $value
    } else {
      lappend list $value
      lappend registers $value
    }
  }
  dict set values $name $list
}
if { [info exists ::env(JUDGE_LIST)] && $::env(JUDGE_LIST) > 0 } {
  set pins {}
  dict for {name iterms} $groups {
    foreach iterm $iterms {
      lappend pins [list [arrival_ps [sta_pin $iterm]] $name [[$iterm getInst] getName] [[$iterm getNet] getName]]
    }
  }
  set pins [lsort -real -index 0 $pins]
  set count $::env(JUDGE_LIST)
  foreach entry [concat [lrange $pins 0 [expr { $count - 1 }]] [lrange $pins end-[expr { $count - 1 }] end]] {
    puts [format "JUDGE pin %7.1f %-8s %s on %s" {*}$entry]
  }
}
# SRAM clock pins, wherever their trunks start
dict set values sram {}
foreach pin [get_pins -hierarchical *u_ram/clk] {
  set value [arrival_ps $pin]
  dict lappend values sram $value
  set lane [regsub {.*gen_sram\\?\[(\d+)\\?\].*} [get_full_name $pin] {\1}]
  puts [format "JUDGE_GROUP sram%s %.2f" $lane $value]
}

proc stats { list } {
  set sorted [lsort -real $list]
  set count [llength $sorted]
  set total 0.0
  foreach value $sorted {
    set total [expr { $total + $value }]
  }
  set p1 [lindex $sorted [expr { int(0.01 * ($count - 1)) }]]
  set p99 [lindex $sorted [expr { int(0.99 * ($count - 1)) }]]
  return [list $count [expr { $total / $count }] [lindex $sorted 0] $p1 $p99 [lindex $sorted end]]
}

puts "JUDGE database [expr { [info exists ::env(JUDGE_ODB)] ? $::env(JUDGE_ODB) : {this session} }], wires $::env(JUDGE_WIRES)"
puts [format "JUDGE %-8s %6s %8s %8s %8s %8s %8s" group count mean min p1 p99 max]
foreach name [concat [dict keys $groups] sram] {
  lassign [stats [dict get $values $name]] count mean min p1 p99 max
  puts [format "JUDGE %-8s %6d %8.1f %8.1f %8.1f %8.1f %8.1f" $name $count $mean $min $p1 $p99 $max]
  if { $name ne "sram" } {
    puts [format "JUDGE_GROUP %s %.2f" $name $mean]
  }
}
lassign [stats $registers] count top_mean min p1 p99 max
puts [format "JUDGE %-8s %6d %8.1f %8.1f %8.1f %8.1f %8.1f" registers $count $top_mean $min $p1 $p99 $max]
set both [concat $registers [dict get $values sram]]
lassign [stats $both] count mean min p1 p99 max
puts [format "JUDGE spread over the top's registers and SRAM clock pins: %.1f ps (%.1f to %.1f), 1st to 99th percentile %.1f ps" \
  [expr { $max - $min }] $min $max [expr { $p99 - $p1 }]]

# Tiles
source flow/dpd_top/clock_inputs.tcl
if { [catch { tile_view_paths $::env(TILE_VIEWS)/dpd_tile_slow.lib } paths] } {
  utl::error FLW 963 "judge: $paths"
}
lassign $paths tile_min tile_max
if { [info exists ::env(JUDGE_TILE_MEAN)] && $::env(JUDGE_TILE_MEAN) ne "" } {
  set insertion $::env(JUDGE_TILE_MEAN)
  set basis "the tile's register mean"
} else {
  set insertion [expr { ($tile_min + $tile_max) / 2 }]
  set basis "the midpoint of the slow view's clock tree paths"
}
puts [format "JUDGE tile insertion %.1f ps (%s; view min %.1f, max %.1f)" $insertion $basis $tile_min $tile_max]
set offsets {}
foreach pin [lsort -dictionary [lmap object [get_pins -hierarchical gen_tile*/clk] { get_full_name $object }]] {
  set pin_arrival [arrival_ps [sta::find_pin $pin]]
  set mean [expr { $pin_arrival + $insertion }]
  lappend offsets [expr { $mean - $top_mean }]
  puts [format "JUDGE tile %-40s pin %7.1f mean %7.1f offset %+6.1f" $pin $pin_arrival $mean [expr { $mean - $top_mean }]]
  set lane [regsub {.*gen_tile\\?\[(\d+)\\?\].*} $pin {\1}]
  puts [format "JUDGE_GROUP tile%s %.2f" $lane $mean]
}
puts [format "JUDGE tile means %+.1f to %+.1f ps from the top's register mean %.1f ps" \
  [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $top_mean]
