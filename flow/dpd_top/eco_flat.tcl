# FLAT THRESHOLD-VOLTAGE SWAP: the choice of cells, in a flat sta session of both levels
# (flow/common/flat_load.tcl, one mode and one corner).
#
# The top's own stages time the tiles through their Liberty views, which hold each tile input's
# setup arc without the tile's internal derates. A path from a top register into a tile's fan-out
# can therefore pass at the top and fail in flat timing across both levels: in run top 29 the
# record's mute copies reached the mute fan-out of tiles 6 and 0 at -18.7 ps at SS while the top
# passed with +29.3 ps. The cure is on the top's side of such paths: its cells there go from LVT
# to SLVT, which share footprint and pins, so no wire moves and the top's extraction holds.
#
# ECO_FLAT_STEP=choose (the slow corner): the top's LVT cells on the flat setup paths within the
#   margin are swapped in the session, in rounds, and written to ECO_FLAT_SWAPS.
# ECO_FLAT_STEP=hold (the fast corner): the swaps of ECO_FLAT_SWAPS are made in the session, and
#   the step fails if they take the worst hold slack below the margin and below where it stood.
#
# Findings go to FLAT_OUT/summary.txt; the session exits 1 on any failure.
source [file join [file dirname [info script]] .. common flat_load.tcl]

set step $::env(ECO_FLAT_STEP)
set swap_file $::env(ECO_FLAT_SWAPS)
# The margins of the top's Vt stage (flow/dpd_top/eco_vt.tcl), in the library's time unit, ps,
# as find_timing_paths takes them.
set setup_margin 5.0
set hold_margin 5.0

# A session that could not load the whole flat design with its parasitics chooses nothing.
if { [llength $::failures] } {
  finish
}

proc slack_ps {min_max} {
  return [expr {[sta::worst_slack_cmd $min_max] * 1e12}]
}

proc swap_cell {name master} {
  set cell [get_cells -quiet [list $name]]
  if { $cell eq "" } {
    fail "swap: no top cell $name"
    return
  }
  replace_cell $cell $master
}

proc level_counts {path_ends} {
  set counts [dict create]
  foreach path_end $path_ends {
    dict incr counts [level [get_full_name [get_property $path_end endpoint]]]
  }
  return [join [lmap {key value} $counts {format "%d in %s" $value $key}] {, }]
}

if { $step eq "choose" } {
  set swaps [dict create]
  note [format "before: setup %.1f ps, %d failing endpoints" [slack_ps max] [sta::endpoint_violation_count max]]
  for { set round 0 } { $round < 4 } { incr round } {
    set path_ends [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 \
      -slack_max $setup_margin]
    if { ![llength $path_ends] } {
      note "round $round: no endpoint within $setup_margin ps"
      break
    }
    note "round $round: [llength $path_ends] endpoints within $setup_margin ps ([level_counts $path_ends])"
    # The cells are gathered first: a swap updates the timing and frees the paths. Cells inside
    # the tiles stay, as do the clock network's: a swap there would move the clock arrivals.
    set candidates [dict create]
    foreach path_end $path_ends {
      foreach pin [[$path_end path] pins] {
        if { [level [get_full_name $pin]] ne "top" || [sta::is_clock $pin] ||
             [get_property $pin direction] ne "output" } {
          continue
        }
        set inst [$pin instance]
        set name [string map {\\ {}} [get_full_name $inst]]
        dict set candidates $name [get_property $inst ref_name]
      }
    }
    set round_swaps 0
    dict for {name master} $candidates {
      if { [dict exists $swaps $name] } {
        continue
      }
      if { ![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} faster] } {
        continue
      }
      swap_cell $name $faster
      dict set swaps $name $faster
      incr round_swaps
    }
    note [format "round %d: %d top cells to SLVT, setup %.1f ps, %d failing endpoints" \
      $round $round_swaps [slack_ps max] [sta::endpoint_violation_count max]]
    if { $round_swaps == 0 } {
      break
    }
  }
  set left [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0]
  note [format "after: setup %.1f ps, %d failing endpoints%s, %d top cells to SLVT" [slack_ps max] \
    [llength $left] [expr {[llength $left] ? " ([level_counts $left])" : ""}] [dict size $swaps]]
  set f [open $swap_file w]
  puts $f "# Written by flow/dpd_top/eco_flat.tcl (mode $mode, corner $corner): instance, SLVT master"
  dict for {name master} $swaps {
    puts $f [list $name $master]
  }
  close $f
} elseif { $step eq "hold" } {
  if { ![file exists $swap_file] } {
    fail "swap list $swap_file missing"
    finish
  }
  set f [open $swap_file]
  set swaps [dict create]
  foreach line [split [read $f] "\n"] {
    if { $line eq "" || [string match "#*" $line] } {
      continue
    }
    if { [llength $line] != 2 } {
      fail "swap list: unparsed line: $line"
      continue
    }
    dict set swaps {*}$line
  }
  close $f
  set hold_before [slack_ps min]
  dict for {name master} $swaps {
    swap_cell $name $master
  }
  set hold_after [slack_ps min]
  note [format "%d swaps: hold %.1f ps before, %.1f ps after, %d failing endpoints" \
    [dict size $swaps] $hold_before $hold_after [sta::endpoint_violation_count min]]
  if { $hold_after < $hold_margin && $hold_after < $hold_before } {
    fail [format "the swaps take hold to %.1f ps, from %.1f ps" $hold_after $hold_before]
  }
} else {
  fail "ECO_FLAT_STEP is $step, not choose or hold"
}
finish
