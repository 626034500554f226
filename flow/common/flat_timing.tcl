set mode $::env(SIGNOFF_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
file mkdir $out
sta::set_thread_count 1

source [file join [file dirname [info script]] check_summary.tcl]
open_summary $out

proc level {name} {
  if { [regexp {^(gen_tile\[[0-9]+\]\.u_tile)/} $name -> tile] } {
    return $tile
  }
  return top
}

proc picoseconds {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

note "mode $mode, corner $corner"

# LIBERTY
# RVT is read as well, so that a leakage swap to RVT links without a change here.
set corner_tag [dict get {slow SS typ TT fast FF} $corner]
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {LVT SLVT RVT} {
  foreach name [list AO_${flavour}_${corner_tag}_nldm_211120.lib.gz \
                  INVBUF_${flavour}_${corner_tag}_nldm_220122.lib.gz \
                  OA_${flavour}_${corner_tag}_nldm_211120.lib.gz \
                  SIMPLE_${flavour}_${corner_tag}_nldm_211120.lib.gz \
                  SEQ_${flavour}_${corner_tag}_nldm_220123.lib] {
    read_liberty $nldm/asap7sc7p5t_$name
  }
}
# The SRAM has a typical view only, at both corners.
read_liberty $nldm/fakeram_256x64.lib

# NETLISTS
foreach netlist [list $::env(FLAT_TILE_NETLIST) $::env(FLAT_TOP_NETLIST)] {
  if { [catch {read_verilog $netlist} error] } {
    fail "netlist $netlist not read: $error"
    finish
  }
}
sta::redirect_string_begin
set link_error [catch {link_design dpd_top} error]
set link_log [sta::redirect_string_end]
if { $link_error } {
  fail "link_design dpd_top: $error"
  finish
}

# Tap, fill and decap cells have no timing view and stand as empty black boxes.
foreach {match module} [regexp -all -inline {module (\S+) not found} $link_log] {
  if { ![regexp {^(TAPCELL|FILLER|DECAP)} $module] } {
    fail "no timing view for $module"
  }
}

set tile_cells [get_cells -hierarchical -filter "ref_name == dpd_tile"]
set tiles [lsort -dictionary [lmap cell $tile_cells {get_full_name $cell}]]
if { [llength $tiles] != 8 } {
  fail "[llength $tiles] instances of dpd_tile, not 8"
}
set sram_cells [get_cells -hierarchical -filter "ref_name == fakeram_256x64"]
note "linked: [llength $tiles] tiles, [llength $sram_cells] SRAMs"

# PARASITICS
# The top SPEF is read before the SDC and before any timing, so that the port loads
# that the SDC sets are in place when the networks are first reduced.
set top_spef $::env(FLAT_TOP_SPEF)
if { ![file exists $top_spef] } {
  fail "top SPEF $top_spef missing"
} elseif { [catch {read_spef $top_spef} error] } {
  fail "top SPEF $top_spef not read: $error"
}
set tile_spef $::env(FLAT_TILE_SPEF)
if { ![file exists $tile_spef] } {
  fail "tile SPEF $tile_spef missing"
} else {
  foreach tile $tiles {
    if { [catch {read_spef -path $tile $tile_spef} error] } {
      fail "tile SPEF not read for $tile: $error"
    }
  }
}

# CONSTRAINTS
set ::clock_tree_built 1
if { [catch {read_sdc constraints/dpd_top.sdc} error] } {
  fail "constraints/dpd_top.sdc not read: $error"
  finish
}
write_sdc $out/constraints.sdc

if { [info exists ::env(FLAT_SCAN_EN_DELAY)] && $::env(FLAT_SCAN_EN_DELAY) } {
  source [file join [file dirname [info script]] scan_en_delay.tcl]
}

foreach clock [all_clocks] {
  if { ![$clock is_propagated] } {
    fail "clock [get_name $clock] is not propagated"
  }
}

# Read the derates and uncertainties back as the timer holds them. A derate line
# without -cell_delay or -net_delay covers both.
set derate [dict create]
set sram_derate [dict create]
set uncertainty [dict create]
set reference_pins {}
set written [open $out/constraints.sdc]
while { [gets $written line] >= 0 } {
  if { [regexp {^set_timing_derate (.*?) ([0-9.]+)( \[.*\])?$} $line -> options value objects] } {
    if { [regexp -- {-clock|-data|-rise|-fall|-cell_check} $options] } {
      continue
    }
    set side [expr {[string match *-early* $options] ? "early" : "late"}]
    set kinds {cell net}
    if { [string match *-cell_delay* $options] } {
      set kinds cell
    } elseif { [string match *-net_delay* $options] } {
      set kinds net
    }
    foreach kind $kinds {
      if { $objects eq "" } {
        dict set derate $side,$kind $value
      } elseif { $kind eq "cell" && [string match *fakeram_256x64* $objects] } {
        dict set sram_derate $side $value
      }
    }
  }
  if { [regexp {^set_clock_uncertainty (.*) ([0-9.]+) (\S+)$} $line -> options value clock] } {
    foreach check {setup hold} {
      if { $options eq "-$check" || $options eq "" } {
        dict set uncertainty $clock,$check $value
      }
    }
  }
  if { [regexp {^set_(input|output)_delay .*-reference_pin \[get_pins (\{([^\}]+)\}|([^\s\]]+))\]} $line -> direction word braced bare] } {
    set pin [string map {\\ {}} "$braced$bare"]
    if { $pin ni $reference_pins } {
      lappend reference_pins $pin
    }
  }
}
close $written

# OCV of 5% on cells and nets, 10% on the typical-only SRAM.
foreach kind {cell net} {
  if { ![dict exists $derate early,$kind] || [dict get $derate early,$kind] > 0.95 } {
    fail "no early $kind derate of 5% in the SDC"
  }
  if { ![dict exists $derate late,$kind] || [dict get $derate late,$kind] < 1.05 } {
    fail "no late $kind derate of 5% in the SDC"
  }
}
if { ![dict exists $sram_derate early] || [dict get $sram_derate early] > 0.90 ||
     ![dict exists $sram_derate late] || [dict get $sram_derate late] < 1.10 } {
  fail "no 10% derate on fakeram_256x64 in the SDC"
}

# The specification's uncertainty in ps, 27 for setup and 8 for hold.
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach {check least} {setup 27.0 hold 8.0} {
    if { ![dict exists $uncertainty $name,$check] || [dict get $uncertainty $name,$check] < $least } {
      fail "$name has no $check uncertainty of $least ps in the SDC"
    }
  }
}
note "derates: [join [lmap {key value} $derate {format "%s %s" [string map {, " "} $key] $value}] {, }],\
  SRAM [join [lmap {key value} $sram_derate {format "%s %s" $key $value}] {, }]"
note "uncertainty: [join [lmap {key value} $uncertainty {format "%s %s" [string map {, " "} $key] $value}] {, }]"
foreach pin $reference_pins {
  note "port delays count from $pin ([level $pin])"
}

# OpenSTA passes no clock edge through an ICG whose test enable is held at 1, which
# leaves every register behind a clock gate untimed in shift mode. The scan flops' SE
# pins are held at 1 instead, and scan_en is left untimed into the gates' test pins,
# since it is static through the shift.
if { $mode eq "shift" } {
  unset_case_analysis [get_ports scan_en]
  set scan_enables {}
  foreach pin [get_pins -hierarchical */SE] {
    if { [string match SDFH* [[[$pin instance] cell] name]] } {
      lappend scan_enables $pin
    }
  }
  set_case_analysis 1 $scan_enables
  set_false_path -from [get_ports scan_en]
  note "shift: scan_en held at [llength $scan_enables] scan flop SE pins instead of its port"
}

# ANNOTATION
# Drivers whose net has no load (unused SRAM outputs, clock-tree dummy loads, unread
# inputs) are left out.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set report [open $out/annotation.txt w]
puts $report $annotation
close $report

set missing [dict create top 0]
foreach tile $tiles {
  dict set missing $tile 0
}
set section none
set not_found 0
set partial_driver ""
foreach line [split $annotation "\n"] {
  if { [string match "Found * partially unannotated*" $line] } {
    set section partial
    continue
  }
  if { [string match "Found * unannotated*" $line] } {
    set section whole
    continue
  }
  # A partly annotated net lists its driver, then each load without parasitics one
  # space deeper. Where the two sit at different levels, the missing part is the top's.
  if { $section eq "partial" && [regexp {^  (\S.*)$} $line -> load] } {
    if { $partial_driver ne "" } {
      set load_level [level [string map {\\ {}} $load]]
      dict incr missing [expr {$load_level eq $partial_driver ? $load_level : "top"}]
      set partial_driver ""
    }
    continue
  }
  if { ![regexp {^ (\S.*)$} $line -> name] || $section eq "none" } {
    continue
  }
  if { $section eq "partial" } {
    set partial_driver [level [string map {\\ {}} $name]]
    continue
  }
  if { $section eq "whole" } {
    set pin [sta::find_pin $name]
    if { $pin eq "NULL" } {
      incr not_found
    } else {
      set loaded 0
      set edges [[lindex [$pin vertices] 0] out_edge_iterator]
      while { [$edges has_next] } {
        if { [[$edges next] role] eq "wire" } {
          set loaded 1
        }
      }
      $edges finish
      if { !$loaded } {
        continue
      }
    }
  }
  dict incr missing [level [string map {\\ {}} $name]]
}
set unannotated [tcl::mathop::+ {*}[dict values $missing]]
note "unannotated loaded nets: [join [lmap {key value} $missing {format "%s %d" $key $value}] {, }]"
if { $not_found } {
  note "unannotated drivers counted as loaded because the name was not found: $not_found"
}
if { $unannotated } {
  set tile_count [expr {$unannotated - [dict get $missing top]}]
  fail "parasitics missing on $unannotated loaded nets (top [dict get $missing top], tiles $tile_count)"
}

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
