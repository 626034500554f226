# The flat design in one sta session: both levels' netlists, each tile with its own copy of the
# tile's SPEF, one mode (SIGNOFF_MODE) and one corner (FLAT_CORNER), the top's SDC, and checks
# that every loaded net is annotated and that the SDC holds the specification's derates and
# uncertainty. Findings go to FLAT_OUT/summary.txt. Sourced by flat_timing.tcl, the project's
# flat check, and by the top's flat Vt stage (flow/dpd_top/eco_flat.tcl).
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
