# Trial outside make signoff: one flat session of flow/common/flat_timing.tcl (both netlists
# with their SPEF, one mode and corner), then the top's cells on the failing setup paths swapped
# from LVT to SLVT in the session, and the slack counted again. Nothing in the flow reads it.
#
#   SIGNOFF_MODE=func FLAT_CORNER=slow FLAT_OUT=DIR TRIAL_SWAPS=FILE FLAT_TILE_NETLIST=... \
#   FLAT_TILE_SPEF=... FLAT_TOP_NETLIST=... FLAT_TOP_SPEF=... sta -no_init -exit THIS_FILE
#
# Without TRIAL_SWAPS present, the swaps are taken from the session's failing setup paths and
# written there; with it, they are read from it, so that other corners and modes can be judged
# with the same swaps. Run top 29's use is in runs/top_signoff_6.rst.
rename exit real_exit
proc exit {args} { error "flat_timing.tcl ended" }
catch { source flow/common/flat_timing.tcl } message
puts "trial: $message"

proc top_cells_on {path_ends} {
  set cells [dict create]
  foreach path_end $path_ends {
    foreach pin [[$path_end path] pins] {
      set name [get_full_name $pin]
      if { [string match gen_tile* $name] } { continue }
      if { [sta::is_clock $pin] } { continue }
      if { [get_property $pin direction] ne "output" } { continue }
      set inst [file dirname $name]
      if { $inst eq "." } { continue }
      set inst [string map {\\ ""} $inst]
      set cell [get_property [get_cells -quiet [list $inst]] ref_name]
      dict set cells $inst $cell
    }
  }
  return $cells
}

set swap_file $::env(TRIAL_SWAPS)
if { [file exists $swap_file] } {
  set swaps [dict create]
  set f [open $swap_file]
  foreach line [split [read $f] "\n"] {
    if { [llength $line] == 2 } { dict set swaps {*}$line }
  }
  close $f
  puts "trial: [dict size $swaps] swaps read from $swap_file"
} else {
  set ends [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max 0]
  puts "trial: [llength $ends] failing setup endpoints"
  set by_level [dict create]
  foreach path_end $ends {
    set path [$path_end path]
    set pins [$path pins]
    dict incr by_level [level [get_full_name [lindex $pins 0]]]
  }
  dict for {k v} $by_level { puts "trial: $v failing endpoints in $k" }
  set cells [top_cells_on $ends]
  set swaps [dict create]
  dict for {inst cell} $cells {
    if { [regexp {^(.*_ASAP7_75t_)L$} $cell -> stem] } {
      dict set swaps $inst ${stem}SL
    } else {
      puts "trial: $inst $cell kept"
    }
  }
  set f [open $swap_file w]
  dict for {inst cell} $swaps { puts $f [list $inst $cell] }
  close $f
  puts "trial: [dict size $swaps] top cells to SLVT written to $swap_file"
}
dict for {inst cell} $swaps {
  replace_cell [get_cells [list $inst]] $cell
}
puts [format "trial: after the swaps, worst setup %.1f ps, worst hold %.1f ps" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
set ends [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max 0]
puts "trial: [llength $ends] failing setup endpoints after the swaps"
set ends [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 -slack_max 0]
puts "trial: [llength $ends] failing hold endpoints after the swaps"
report_checks -path_delay max -format full -digits 2 > $::env(FLAT_OUT)/after_swaps.rpt
real_exit 0
