# Last setup and slew misses of the routed top by threshold-voltage swap, on 8_eco_setup (or on
# the database that ECO_VT_INPUT names).
#
# A repair round that resizes or buffers must route the nets that it touches again, and the new
# wires move the timing that the round judged by: run top 12's second round left -45.6 ps where
# its estimate said +6.6 ps. LVT and SLVT cells of ASAP7 share their footprint and pins, so a
# swap leaves every wire and every parasitic as routed, and what this stage sees is what sign-off
# sees. Cells on the paths within the margin go from LVT to SLVT; a swap that takes the worst
# hold slack of the design below the hold margin, or below where it stood, is undone.
source $::env(SCRIPTS_DIR)/load.tcl
set input $::env(ECO_VT_INPUT)
load_design $input.odb $input.sdc
set_propagated_clock [all_clocks]

# SUPPLY PINS
# global_connect skips do-not-touch instances, and the clock tree stage marks its trunk and pad
# buffers before it connects them, so in run top 14 their 452 supply pins sat on no net. Every
# cell is tied to VDD and VSS here, with the marks lifted for the call.
set block [ord::get_db_block]
set kept {}
foreach inst [$block getInsts] {
  if { [$inst isDoNotTouch] } {
    $inst setDoNotTouch 0
    lappend kept $inst
  }
}
global_connect
foreach inst $kept {
  $inst setDoNotTouch 1
}
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL" } {
      incr loose
    }
  }
}
if { $loose > 0 } {
  utl::error FLW 974 "ECO VT: $loose supply pins are on no net"
}

foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/$input.spef
}

proc slack_ps { min_max } {
  return [expr { [sta::worst_slack_cmd $min_max] * 1e12 }]
}

# The margins cover the difference between the flow's extraction and sign-off's. They are in
# the library's time unit, ps, as find_timing_paths takes them.
set setup_margin 5.0
set hold_margin 5.0
set swapped 0
set undone 0
utl::info FLW 970 [format "ECO VT: before, setup %.2f ps, hold %.2f ps" [slack_ps max] [slack_ps min]]

for { set round 0 } { $round < 4 } { incr round } {
  set paths [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
    -slack_max $setup_margin]
  if { [llength $paths] == 0 } {
    break
  }
  # The cells are gathered first: a swap updates the timing and frees the paths.
  set candidates {}
  foreach path_end $paths {
    foreach pin [[$path_end path] pins] {
      # Clock tree cells stay: a swap there would move the clock arrivals.
      if { [$pin is_top_level_port] || [sta::is_clock $pin] } {
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      if { $iterm == "NULL" } {
        continue
      }
      set inst [$iterm getInst]
      if { ![[$inst getMaster] isBlock] } {
        dict set candidates [$inst getName] $inst
      }
    }
  }
  set round_swaps 0
  foreach inst [dict values $candidates] {
    set master [$inst getMaster]
    if { ![regsub {_ASAP7_75t_L$} [$master getName] {_ASAP7_75t_SL} faster] } {
      continue
    }
    set faster_master [[ord::get_db] findMaster $faster]
    if { $faster_master == "NULL" } {
      continue
    }
    set hold_before [slack_ps min]
    $inst swapMaster $faster_master
    set hold_after [slack_ps min]
    if { $hold_after < $hold_margin && $hold_after < $hold_before } {
      $inst swapMaster $master
      incr undone
    } else {
      incr swapped
      incr round_swaps
    }
  }
  utl::info FLW 971 [format "ECO VT: round %d, %d cells swapped so far (%d undone for hold), setup %.2f ps, hold %.2f ps" \
    $round $swapped $undone [slack_ps max] [slack_ps min]]
  if { $round_swaps == 0 } {
    break
  }
}

# SLEW
# A data net over the slew aim at the slow or the fast corner gets its driver in SLVT, which has
# the same footprint and drives harder, so the wires stay as routed here too. The repair rounds
# before this stage judge their last edits in a session that has changed nets, and in run top 18
# such a session counted no pin over the limit where a fresh session, and sign-off, read 332.6 ps
# at one BUFx2 (place8892/Y). The aim leaves a margin below the library's 320 ps for the
# difference between the flow's extraction and sign-off's. A swap that does not lower the net's
# worst slew, or that takes hold below the margin and below where it stood, is undone.
set slew_aim 305.0
proc pin_slew_ps { pin } {
  if { [catch { get_property $pin slew_max } slew] || $slew eq "" } {
    return 0.0
  }
  return $slew
}
# Worst slew over the pins of a net that carry a limit: standard cells, not the tiles or SRAMs.
proc net_slew_ps { net } {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects $net] {
    set iterm [sta::sta_to_db_pin $pin]
    if { $iterm == "NULL" || [[[$iterm getInst] getMaster] isBlock] } {
      continue
    }
    set slew [pin_slew_ps $pin]
    if { $slew > $worst } { set worst $slew }
  }
  return $worst
}
set drivers {}
foreach pin [get_pins -hierarchical *] {
  if { [pin_slew_ps $pin] <= $slew_aim || [sta::is_clock $pin] } {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  # Pins of the tiles and SRAMs carry no slew limit in their views.
  if { $iterm == "NULL" || [[[$iterm getInst] getMaster] isBlock] || [$iterm getNet] == "NULL" } {
    continue
  }
  foreach other [[$iterm getNet] getITerms] {
    if { [$other isOutputSignal] && ![[[$other getInst] getMaster] isBlock] } {
      dict set drivers [[$other getInst] getName] [list [$other getInst] [get_nets -of_objects $pin]]
    }
  }
}
set slew_swaps 0
set slew_kept 0
foreach {name entry} $drivers {
  lassign $entry inst net
  set master [$inst getMaster]
  if { ![regsub {_ASAP7_75t_L$} [$master getName] {_ASAP7_75t_SL} faster] ||
       [set faster_master [[ord::get_db] findMaster $faster]] == "NULL" } {
    utl::warn FLW 975 [format "ECO VT: net %s at %.1f ps, its driver %s (%s) has no faster twin" \
      [get_full_name $net] [net_slew_ps $net] $name [$master getName]]
    incr slew_kept
    continue
  }
  set slew_before [net_slew_ps $net]
  set hold_before [slack_ps min]
  $inst swapMaster $faster_master
  set slew_after [net_slew_ps $net]
  set hold_after [slack_ps min]
  if { $slew_after >= $slew_before || ($hold_after < $hold_margin && $hold_after < $hold_before) } {
    $inst swapMaster $master
    incr slew_kept
    utl::warn FLW 976 [format "ECO VT: net %s, %s to SLVT undone (%.1f -> %.1f ps, hold %.2f ps)" \
      [get_full_name $net] $name $slew_before $slew_after $hold_after]
  } else {
    incr swapped
    incr slew_swaps
    utl::info FLW 977 [format "ECO VT: net %s, %s to SLVT, %.1f -> %.1f ps" [get_full_name $net] $name $slew_before $slew_after]
  }
}
utl::info FLW 978 "ECO VT: [dict size $drivers] drivers of nets over $slew_aim ps, $slew_swaps swapped to SLVT, $slew_kept kept"

utl::info FLW 972 [format "ECO VT: after, setup %.2f ps, hold %.2f ps, %d cells swapped to SLVT" \
  [slack_ps max] [slack_ps min] $swapped]
report_tns
report_check_types -max_slew -max_capacitance -violators -format end

# RESULTS
# No wire changed, so the extraction of the input holds for this database.
write_db $::env(RESULTS_DIR)/9_eco_vt.odb
write_def $::env(RESULTS_DIR)/9_eco_vt.def
write_verilog -remove_cells [find_physical_only_masters] $::env(RESULTS_DIR)/9_eco_vt.v
write_sdc -no_timestamp $::env(RESULTS_DIR)/9_eco_vt.sdc
file copy -force $::env(RESULTS_DIR)/$input.spef $::env(RESULTS_DIR)/9_eco_vt.spef
