package require json

set mode $::env(VIEWS_CHECK_MODE)
set corner $::env(VIEWS_CHECK_CORNER)
set signoff_corner [dict get {slow SS typ TT fast FF} $corner]
set tolerance $::env(VIEWS_CHECK_TOLERANCE)
set out $::env(VIEWS_CHECK_OUT)
file mkdir $out
source [file join [file dirname [info script]] check_summary.tcl]
open_summary $out

proc picoseconds {nanoseconds} {
  return [format %.1f [expr {round($nanoseconds * 10000.0) / 10.0}]]
}

note "mode $mode, corner $corner ($signoff_corner), constraints [file tail $::env(VIEWS_CHECK_SDC)]"

# SIGN-OFF FIGURES
# The figures count only if the sign-off run read the database that the views were written from.
set report_file $::env(VIEWS_CHECK_SIGNOFF)/report.json
set endpoints_file $::env(VIEWS_CHECK_SIGNOFF)/timing/$mode/$signoff_corner/sta.tsv
foreach file [list $report_file $endpoints_file] {
  if { ![file exists $file] } {
    fail "sign-off record $file missing"
    finish
  }
}
set channel [open $report_file]
if { [catch {::json::json2dict [read $channel]} report] } {
  fail "$report_file not read: $report"
  finish
}
close $channel
set database $::env(VIEWS_CHECK_ODB)
if { ![dict exists $report inputs $database] } {
  fail "the sign-off run did not read $database"
  finish
}
set digest [lindex [exec sha256sum $database] 0]
if { [dict get $report inputs $database] ne $digest } {
  fail "the sign-off run read another version of $database"
  finish
}
set signoff_worst [dict create]
foreach {side figure} {max setup min hold} {
  set key ${figure}_slack_${mode}_${signoff_corner}_ns
  if { ![dict exists $report figures $key] } {
    fail "sign-off report has no figure $key"
    finish
  }
  dict set signoff_worst $side [dict get $report figures $key]
}

# Each line reads: slack, max or min, check, 1 for a port, slack in ns, endpoint, startpoint.
set signoff_slack [dict create max {} min {}]
set channel [open $endpoints_file]
while { [gets $channel line] >= 0 } {
  if { ![string match "slack\t*" $line] } {
    continue
  }
  set fields [split $line "\t"]
  lassign $fields tag side check port slack pin
  if { [llength $fields] != 7 || $side ni {max min} || ![string is double -strict $slack] } {
    fail "line not understood in $endpoints_file: $line"
    finish
  }
  if { ![dict exists $signoff_slack $side $pin] || $slack < [dict get $signoff_slack $side $pin] } {
    dict set signoff_slack $side $pin $slack
  }
}
close $channel
if { [dict size [dict get $signoff_slack max]] == 0 || [dict size [dict get $signoff_slack min]] == 0 } {
  fail "no endpoint slack in $endpoints_file"
  finish
}

# VIEWS
foreach lef $::env(VIEWS_CHECK_LEF) {
  if { [catch {read_lef $lef} error] } {
    fail "LEF $lef not read: $error"
    finish
  }
}
foreach library $::env(VIEWS_CHECK_LIBERTY) {
  if { [catch {read_liberty $library} error] } {
    fail "Liberty $library not read: $error"
    finish
  }
}
if { [catch {read_verilog $::env(VIEWS_CHECK_NETLIST)} error] || [catch {link_design dpd_top} error] } {
  fail "netlist $::env(VIEWS_CHECK_NETLIST) not linked: $error"
  finish
}
set no_view 0
foreach instance [sta::network_leaf_instances] {
  if { [$instance liberty_cell] eq "NULL" } {
    incr no_view
  }
}
if { $no_view } {
  fail "$no_view instances have no Liberty view"
}

# The SDC is read ahead of the SPEF, so that no net is reduced before the port loads are set.
if { [catch {read_sdc $::env(VIEWS_CHECK_SDC)} error] } {
  fail "SDC $::env(VIEWS_CHECK_SDC) not read: $error"
  finish
}
if { [catch {read_spef $::env(VIEWS_CHECK_SPEF)} error] } {
  fail "SPEF $::env(VIEWS_CHECK_SPEF) not read: $error"
  finish
}

# TIMER SETTINGS
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# CONSTRAINTS AS READ
# Sign-off times with 5% OCV on cells and nets, 10% on the typical-only SRAM, and
# 27 ps setup and 8 ps hold uncertainty on both clocks. The views must carry the same.
write_sdc -no_timestamp $out/constraints.sdc
set written [open $out/constraints.sdc]
set constraints [read $written]
close $written
set expected [list \
  "set_timing_derate -early 0.9500" \
  "set_timing_derate -late 1.0500" \
  "set_timing_derate -cell_delay -early 0.9000 \[get_lib_cells {fakeram_256x64/fakeram_256x64}\]" \
  "set_timing_derate -cell_delay -late 1.1000 \[get_lib_cells {fakeram_256x64/fakeram_256x64}\]"]
foreach clock {core_clk mon_clk} {
  lappend expected "set_clock_uncertainty -setup 27.0000 $clock" "set_clock_uncertainty -hold 8.0000 $clock" \
    "set_propagated_clock \[get_clocks {$clock}\]"
}
foreach line $expected {
  if { [lsearch -exact [split $constraints "\n"] $line] < 0 } {
    fail "the constraints as read lack: $line"
  }
}

# PARASITICS
# A driver without parasitics counts only when its net has a load.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if { [regexp -all {Found \d+} $annotation] != 2 } {
  fail "report_parasitic_annotation not understood"
  finish
}
set unannotated 0
set section none
foreach line [split $annotation "\n"] {
  if { [string match "Found * partially unannotated*" $line] } {
    set section partial
  } elseif { [string match "Found * unannotated*" $line] } {
    set section whole
  } elseif { $section eq "partial" && [regexp {^ \S} $line] } {
    incr unannotated
  } elseif { $section eq "whole" && [regexp {^ (\S.*)$} $line -> name] } {
    set pin [sta::find_pin [string map {\\ {}} $name]]
    if { $pin eq "NULL" } {
      fail "unannotated driver $name not found"
      continue
    }
    set edges [[lindex [$pin vertices] 0] out_edge_iterator]
    set loaded 0
    while { [$edges has_next] } {
      if { [[$edges next] role] eq "wire" } {
        set loaded 1
      }
    }
    $edges finish
    incr unannotated $loaded
  }
}
note "loaded nets without parasitics: $unannotated"
if { $unannotated } {
  fail "$unannotated loaded nets have no parasitics in $::env(VIEWS_CHECK_SPEF)"
}

# ENDPOINTS
set views_slack [dict create max {} min {}]
set endpoints [open $out/endpoints.tsv w]
foreach side {max min} {
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 10000000] {
    set pin [get_full_name [$path_end pin]]
    set slack [expr {[$path_end slack] * 1e9}]
    puts $endpoints [format "%s\t%s\t%s\t%.6f" $side [$path_end check_role] $pin $slack]
    if { ![dict exists $views_slack $side $pin] || $slack < [dict get $views_slack $side $pin] } {
      dict set views_slack $side $pin $slack
    }
  }
}
close $endpoints

# COMPARISON
note [format "%-6s %-5s %-6s %10s %10s %10s" mode corner check views sign-off difference]
foreach {side check} {max setup min hold} {
  set views_worst [expr {[sta::worst_slack_cmd $side] * 1e9}]
  set signoff_figure [dict get $signoff_worst $side]
  set difference [expr {$views_worst - $signoff_figure}]
  note [format "%-6s %-5s %-6s %10s %10s %10s" $mode $signoff_corner $check \
    [picoseconds $views_worst] [picoseconds $signoff_figure] [picoseconds $difference]]
  if { abs($difference) * 1000.0 > $tolerance } {
    fail "worst $check [picoseconds $views_worst] ps against [picoseconds $signoff_figure] ps at sign-off, over $tolerance ps apart"
  }

  set views_ends [dict get $views_slack $side]
  set signoff_ends [dict get $signoff_slack $side]
  set only_views {}
  set only_signoff {}
  set apart {}
  set largest 0.0
  dict for {pin slack} $views_ends {
    if { ![dict exists $signoff_ends $pin] } {
      lappend only_views $pin
      continue
    }
    set difference [expr {abs($slack - [dict get $signoff_ends $pin]) * 1000.0}]
    set largest [expr {max($largest, $difference)}]
    if { $difference > $tolerance } {
      lappend apart $pin
    }
  }
  foreach pin [dict keys $signoff_ends] {
    if { ![dict exists $views_ends $pin] } {
      lappend only_signoff $pin
    }
  }
  set timed [dict size $views_ends]
  note [format "%s endpoints: %d timed, %d only in the views, %d only at sign-off, %d over %s ps apart, largest difference %.2f ps" \
    $check $timed [llength $only_views] [llength $only_signoff] [llength $apart] $tolerance $largest]
  foreach {list label} [list $only_views "timed only in the views" $only_signoff "timed only at sign-off" \
                          $apart "over $tolerance ps from sign-off"] {
    if { [llength $list] } {
      fail "[llength $list] $check endpoints $label, first [lindex [lsort $list] 0]"
    }
  }
}

finish
