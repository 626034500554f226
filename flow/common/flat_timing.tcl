# Flat timing across both levels, one mode and one corner a session (scripts/flat_timing.sh).
source [file join [file dirname [info script]] flat_load.tcl]

# WORST PATHS
sta::set_report_path_format full_clock_expanded
set paths_report $out/paths.rpt
file delete $paths_report

proc describe {label path_end} {
  set points [get_property $path_end points]
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  set levels {}
  foreach point $points {
    set point_level [level [get_full_name [$point pin]]]
    if { $point_level ni $levels } {
      lappend levels $point_level
    }
  }
  set crossing [expr {[llength $levels] > 1 ? "crosses [join $levels { -> }]" : "within $levels"}]
  set clocks ""
  set launch_pin ""
  if { [string first / $start] >= 0 } {
    foreach pin [get_pins -of_objects [[get_property $path_end startpoint] instance]] {
      if { [sta::is_clock $pin] } {
        set launch_pin $pin
      }
    }
  }
  if { $launch_pin ne "" } {
    set side [expr {[$path_end min_max] eq "max" ? "max" : "min"}]
    set launch [picoseconds [[sta::vertex_worst_arrival_path_rf [lindex [$launch_pin vertices] 0] rise $side] arrival]]
    set capture [picoseconds [$path_end target_clk_delay]]
    set clocks [format ", launch clock %.1f ps, capture clock %.1f ps, skew %.1f ps" \
      $launch $capture [expr {$capture - $launch}]]
  }
  note [format "%s: slack %.1f ps, %s to %s, %s%s" $label [get_property $path_end slack] \
    $start $end $crossing $clocks]
  sta::redirect_file_append_begin $::paths_report
  puts "# $label"
  sta::report_path_end $path_end
  sta::redirect_file_end
}

set slack_fails {}
foreach {side check} {max setup min hold} {
  set path_ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
  if { ![llength $path_ends] } {
    fail "no constrained $check path"
    continue
  }
  set path_end [lindex $path_ends 0]
  set slack [get_property $path_end slack]
  describe "worst $check" $path_end
  note "failing $check endpoints: [sta::endpoint_violation_count $side]"
  if { $slack < 0 } {
    lappend slack_fails [format "%s %.1f ps" $check $slack]
  }
}

# CLOCK ARRIVALS
# Each register's clock pin counts at the midway point between its early and late
# arrival, as the port budgets count it.
set arrivals [dict create]
set arrival_file [open $out/clock_arrivals.txt w]
foreach clock {core_clk mon_clk} {
  set pins [all_registers -clock $clock -clock_pins]
  if { $clock eq "core_clk" } {
    foreach pin [get_pins -of_objects $sram_cells] {
      if { [get_name $pin] eq "clk" } {
        lappend pins $pin
      }
    }
  }
  set seen [dict create]
  foreach pin $pins {
    set name [get_full_name $pin]
    set cell_name [[[$pin instance] cell] name]
    if { [dict exists $seen $name] || [string match ICG* $cell_name] } {
      continue
    }
    dict set seen $name 1
    set vertex [lindex [$pin vertices] 0]
    set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
    set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if { $early eq "NULL" || $late eq "NULL" } {
      continue
    }
    set time [expr {([$early arrival] + [$late arrival]) / 2 * 1e12}]
    set group [level $name]
    if { $group eq "top" && $cell_name eq "fakeram_256x64" } {
      set group sram
    }
    dict lappend arrivals $clock,$group $time
    puts $arrival_file [format "%s %s %.1f" $clock $name $time]
  }
}
close $arrival_file

set unclocked 0
foreach pin [all_registers -clock_pins] {
  set cell_name [[[$pin instance] cell] name]
  if { ![string match ICG* $cell_name] &&
       [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max] eq "NULL" } {
    incr unclocked
  }
}
if { $unclocked } {
  fail "$unclocked register clock pins have no clock arrival"
}

proc spread {times} {
  set total [tcl::mathop::+ {*}$times]
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [expr {$total / [llength $times]}]]
}

set tile_means [dict create]
set all_core {}
set tile_core {}
foreach group [concat top sram $tiles] {
  if { ![dict exists $arrivals core_clk,$group] } {
    fail "no core_clk register found at $group"
    continue
  }
  set times [dict get $arrivals core_clk,$group]
  lappend all_core {*}$times
  lassign [spread $times] least most mean
  if { $group in $tiles } {
    lappend tile_core {*}$times
    dict set tile_means $group $mean
  }
  note [format "core_clk insertion at %s: %d pins, min %.1f, max %.1f, mean %.1f ps" \
    $group [llength $times] $least $most $mean]
}
if { [llength $tile_core] } {
  lassign [spread $tile_core] least most mean
  note [format "core_clk insertion at all tile registers: %d pins, min %.1f, max %.1f, mean %.1f ps" \
    [llength $tile_core] $least $most $mean]
}
if { [dict exists $arrivals mon_clk,top] } {
  lassign [spread [dict get $arrivals mon_clk,top]] least most mean
  note [format "mon_clk insertion at top: %d pins, min %.1f, max %.1f, mean %.1f ps" \
    [llength [dict get $arrivals mon_clk,top]] $least $most $mean]
}
if { [llength $all_core] && [llength $tile_core] && [dict exists $arrivals core_clk,top] } {
  lassign [spread $all_core] least most mean
  note [format "core_clk skew over all registers: %.1f ps (min %.1f, max %.1f)" \
    [expr {$most - $least}] $least $most]
  lassign [spread [dict get $arrivals core_clk,top]] top_least top_most top_mean
  lassign [spread $tile_core] tile_least tile_most tile_mean
  note [format "core_clk tile minus top: mean %.1f ps, from %.1f to %.1f ps" \
    [expr {$tile_mean - $top_mean}] [expr {$tile_least - $top_most}] [expr {$tile_most - $top_least}]]
}

# BOUNDARY PATHS
# The tile was closed alone with 400 ps of input and 650 ps of output delay from its
# mean clock arrival. Flat, the same margins are read off the worst crossing path.
set tile_inputs [get_pins -of_objects $tile_cells -filter "direction == input"]
set tile_outputs [get_pins -of_objects $tile_cells -filter "direction == output"]
set top_clock_pins {}
foreach pin [all_registers -clock_pins] {
  if { [level [get_full_name $pin]] eq "top" } {
    lappend top_clock_pins $pin
  }
}
set top_data_pins {}
foreach pin [all_registers -data_pins] {
  if { [level [get_full_name $pin]] eq "top" } {
    lappend top_data_pins $pin
  }
}
lappend top_clock_pins {*}$sram_cells
lappend top_data_pins {*}$sram_cells

set period [get_property [get_clocks core_clk] period]
foreach {side check} {max setup min hold} {
  set into [find_timing_paths -path_delay $side -from $top_clock_pins -through $tile_inputs \
    -group_path_count 1 -sort_by_slack]
  if { [llength $into] } {
    set path_end [lindex $into 0]
    describe "top to tile $check" $path_end
    if { $check eq "setup" } {
      foreach point [get_property $path_end points] {
        set tile [level [get_full_name [$point pin]]]
        if { $tile ne "top" && [dict exists $tile_means $tile] } {
          set used [expr {[get_property $point arrival] - [dict get $tile_means $tile]}]
          note [format "  input delay seen at %s: %.1f ps after its mean clock arrival, budget 400 ps" $tile $used]
          break
        }
      }
    }
  } else {
    note "top to tile $check: no path"
  }

  set out_of [find_timing_paths -path_delay $side -through $tile_outputs -to $top_data_pins \
    -group_path_count 1 -sort_by_slack]
  if { [llength $out_of] } {
    set path_end [lindex $out_of 0]
    describe "tile to top $check" $path_end
    if { $check eq "setup" } {
      set last ""
      set tile top
      foreach point [get_property $path_end points] {
        set point_level [level [get_full_name [$point pin]]]
        if { $point_level ne "top" } {
          set last $point
          set tile $point_level
        }
      }
      if { $last ne "" && [dict exists $tile_means $tile] && [dict exists $uncertainty core_clk,setup] } {
        set end_arrival [picoseconds [$path_end data_arrival_time]]
        set end_required [picoseconds [$path_end data_required_time]]
        set leave_by [expr {$end_required - ($end_arrival - [get_property $last arrival])}]
        set needed [expr {[dict get $tile_means $tile] + $period - [dict get $uncertainty core_clk,setup] - $leave_by}]
        note [format "  output delay needed after %s: %.1f ps before its mean clock arrival, budget 650 ps" $tile $needed]
      }
    }
  } else {
    note "tile to top $check: no path"
  }
}

if { [llength $slack_fails] } {
  fail "negative slack: [join $slack_fails {, }]"
}
finish
