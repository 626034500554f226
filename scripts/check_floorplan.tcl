set passed 0
set failed 0

proc verdict { ok item detail } {
  global passed failed
  if { $ok } {
    incr passed
    puts "PASS $item: $detail"
  } else {
    incr failed
    puts "FAIL $item: $detail"
  }
}

proc near { value target tolerance } {
  return [expr { abs($value - $target) <= $tolerance }]
}

# INPUTS
foreach name {CHECK_TARGETS CHECK_FLOORPLAN_ODB CHECK_PLACED_ODB} {
  if { ![info exists ::env($name)] || ![file exists $::env($name)] } {
    puts "FAIL inputs: $name is unset or names no file"
    exit 1
  }
}

# TARGETS AND FLOW SETTINGS
# A targets file sets: flow_config, aspect, utilization, utilization_tolerance,
# max_routing_layer, supply_layer, pin_sides, ordered_pins, middle_pins,
# macro_orient, channel_macros, max_channel, scan_chains, max_chain_length,
# unscanned_flops, and scan_bits (the scan_in bits of the level's own chains, all
# when empty).
set ordered_pins {}
set middle_pins {}
set macro_orient {}
set channel_macros {}
set max_channel 0
set scan_chains 0
set max_chain_length 0
set unscanned_flops 0
set scan_bits {}
source $::env(CHECK_TARGETS)

set settings {}
set config [open $flow_config]
foreach line [split [read $config] "\n"] {
  if { [regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> key value] } {
    dict set settings $key $value
  }
}
close $config

proc setting { key } {
  global settings
  if { [dict exists $settings $key] } {
    return [dict get $settings $key]
  }
  return "(unset)"
}

# A flow that fixes CORE_AREA is held to the area's own shape, and its utilization is
# judged with the floorplan's cells in that rectangle.
set core_setting [setting CORE_AREA]
if { [llength $core_setting] == 4 && [setting CORE_UTILIZATION] eq "(unset)" } {
  lassign $core_setting x0 y0 x1 y1
  set setting_width [expr { $x1 - $x0 }]
  set setting_height [expr { $y1 - $y0 }]
  verdict [near [expr { $setting_width / $setting_height }] $aspect 0.01] flow/aspect \
    [format "CORE_AREA %.3f x %.3f um, ratio %.4f, target %.2f" $setting_width $setting_height \
      [expr { $setting_width / $setting_height }] $aspect]
} else {
  set setting_width 0
  verdict [expr { [setting CORE_UTILIZATION] == $utilization }] flow/utilization \
    "CORE_UTILIZATION [setting CORE_UTILIZATION], target $utilization"
  verdict [expr { [setting CORE_ASPECT_RATIO] == 1.0 / $aspect }] flow/aspect \
    "CORE_ASPECT_RATIO [setting CORE_ASPECT_RATIO] (height over width), target width $aspect times the height"
}
verdict [expr { [setting MAX_ROUTING_LAYER] == $max_routing_layer }] flow/routing_layer \
  "MAX_ROUTING_LAYER [setting MAX_ROUTING_LAYER], target $max_routing_layer"
if { $scan_chains > 0 } {
  set configured 0
  foreach {clock first count} [setting SCAN_CHAINS] {
    incr configured $count
  }
  verdict [expr { $configured == $scan_chains }] flow/scan_chains \
    "SCAN_CHAINS gives $configured chains, target $scan_chains"
}

# FLOORPLAN
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(CHECK_FLOORPLAN_ODB)
set block [[$floorplan_db getChip] getBlock]
set micron [expr { double([$block getDbUnitsPerMicron]) }]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [expr { [$core dx] / $micron }]
set core_height [expr { [$core dy] / $micron }]
set die_width [expr { [$die dx] / $micron }]
set die_height [expr { [$die dy] / $micron }]

# The core snaps to whole sites and rows, so allow one row of difference.
verdict [near [expr { $core_width / $core_height }] $aspect 0.01] floorplan/aspect \
  [format "core %.3f x %.3f um, ratio %.4f, target %.2f" $core_width $core_height \
    [expr { $core_width / $core_height }] $aspect]

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr { $cell_area + [$master getWidth] * [$master getHeight] / $micron / $micron }]
}
set used [expr { 100.0 * $cell_area / ($core_width * $core_height) }]
verdict [near $used $utilization $utilization_tolerance] floorplan/utilization \
  [format "%.1f um2 of cells in %.1f um2 of core, %.2f%%, target %s +- %s" \
    $cell_area [expr { $core_width * $core_height }] $used $utilization $utilization_tolerance]
if { $setting_width > 0 } {
  set setting_used [expr { 100.0 * $cell_area / ($setting_width * $setting_height) }]
  verdict [near $setting_used $utilization $utilization_tolerance] flow/utilization \
    [format "%.1f um2 of cells in CORE_AREA of %.1f um2, %.2f%%, target %s +- %s" $cell_area \
      [expr { $setting_width * $setting_height }] $setting_used $utilization $utilization_tolerance]
}

# PLACED DATABASE
read_db $::env(CHECK_PLACED_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $max_routing_layer] getRoutingLevel]

# PIN SIDES AND LAYERS
proc pin_side { box die } {
  set distances [list \
    north [expr { [$die yMax] - [$box yMax] }] \
    south [expr { [$box yMin] - [$die yMin] }] \
    west [expr { [$box xMin] - [$die xMin] }] \
    east [expr { [$die xMax] - [$box xMax] }]]
  set side ""
  set best ""
  foreach {name distance} $distances {
    if { $best == "" || $distance < $best } {
      set best $distance
      set side $name
    }
  }
  return $side
}

set wrong_side {}
set unplaced {}
set high_pins {}
set positions {}
foreach port [$block getBTerms] {
  set name [$port getName]
  set supply [expr { [$port getSigType] in {POWER GROUND} }]
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if { $supply && [[$box getTechLayer] getName] != $supply_layer } {
        lappend high_pins "$name on [[$box getTechLayer] getName]"
      } elseif { !$supply && $level > $top_level } {
        lappend high_pins "$name on [[$box getTechLayer] getName]"
      }
    }
  }
  if { $supply } {
    continue
  }
  set pin_box [$port getBBox]
  if { [llength [$port getBPins]] == 0 || [$pin_box dx] == 0 } {
    lappend unplaced $name
    continue
  }
  set side [pin_side $pin_box $die]
  dict set positions $name [list $side [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }] \
    [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]]
  set expected ""
  foreach {target patterns} $pin_sides {
    foreach pattern $patterns {
      if { $expected == "" && [string match $pattern $name] } {
        set expected $target
      }
    }
  }
  if { $expected != $side } {
    lappend wrong_side "$name on $side, expected [expr { $expected == "" ? "no side" : $expected }]"
  }
}
verdict [expr { [llength $unplaced] == 0 }] pins/placed \
  "[dict size $positions] signal pins placed, unplaced: [lrange $unplaced 0 9]"
verdict [expr { [llength $wrong_side] == 0 }] pins/sides \
  "[llength $wrong_side] pins off their side [lrange $wrong_side 0 4]"
verdict [expr { [llength $high_pins] == 0 }] pins/layers \
  "signal pins at most on $max_routing_layer, supply pins on $supply_layer; exceptions: [lrange $high_pins 0 4]"

# Each ordered group runs west to east (or south to north) with its bit index.
foreach group $ordered_pins {
  set bits {}
  dict for {name place} $positions {
    if { [regexp "^${group}\\\[(\\d+)\\\]$" $name -> index] } {
      lappend bits [list $index {*}$place]
    }
  }
  set bits [lsort -integer -index 0 $bits]
  set in_order [expr { [llength $bits] > 0 }]
  for { set i 1 } { $i < [llength $bits] } { incr i } {
    lassign [lindex $bits [expr { $i - 1 }]] - side x0 y0
    lassign [lindex $bits $i] - - x1 y1
    set along [expr { $side in {north south} ? $x1 > $x0 : $y1 > $y0 }]
    if { !$along } {
      set in_order 0
    }
  }
  verdict $in_order pins/order/$group "[llength $bits] bits in index order along their edge"
}

foreach name $middle_pins {
  if { ![dict exists $positions $name] } {
    verdict 0 pins/middle/$name "no such pin"
    continue
  }
  lassign [dict get $positions $name] side x y
  if { $side in {north south} } {
    set offset [expr { abs($x - ([$die xMin] + [$die xMax]) / 2.0) / [$die dx] }]
  } else {
    set offset [expr { abs($y - ([$die yMin] + [$die yMax]) / 2.0) / [$die dy] }]
  }
  verdict [expr { $offset <= 0.05 }] pins/middle/$name \
    [format "%.1f%% of the edge from its middle, at most 5%%" [expr { 100 * $offset }]]
}

# MACROS
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
foreach {pattern orientations} $macro_orient {
  set wrong {}
  set count 0
  foreach inst $macros {
    if { [string match $pattern [[$inst getMaster] getName]] } {
      incr count
      if { [lsearch -exact $orientations [$inst getOrient]] < 0 } {
        lappend wrong "[$inst getName] [$inst getOrient]"
      }
    }
  }
  verdict [expr { $count > 0 && [llength $wrong] == 0 }] macros/orient/$pattern \
    "$count instances, allowed $orientations, wrong: [lrange $wrong 0 4]"
}

# The channel of a macro is its gap to the nearest macro beside it or above it.
set widest 0.0
set channel_count 0
foreach inst $macros {
  if { ![string match $channel_macros [[$inst getMaster] getName]] } {
    continue
  }
  set box [$inst getBBox]
  foreach other $macros {
    if { $other == $inst || ![string match $channel_macros [[$other getMaster] getName]] } {
      continue
    }
    set next [$other getBBox]
    set gap ""
    if { [$next yMin] < [$box yMax] && [$next yMax] > [$box yMin] && [$next xMin] >= [$box xMax] } {
      set gap [expr { ([$next xMin] - [$box xMax]) / $micron }]
    } elseif { [$next xMin] < [$box xMax] && [$next xMax] > [$box xMin] && [$next yMin] >= [$box yMax] } {
      set gap [expr { ([$next yMin] - [$box yMax]) / $micron }]
    }
    if { $gap != "" } {
      if { ![info exists nearest($inst)] || $gap < $nearest($inst) } {
        set nearest($inst) $gap
      }
    }
  }
  if { [info exists nearest($inst)] } {
    incr channel_count
    set widest [expr { max($widest, $nearest($inst)) }]
  }
}
if { $channel_macros != "" } {
  verdict [expr { $channel_count > 0 && $widest <= $max_channel }] macros/channels \
    [format "widest channel %.2f um over %d macros, at most %s um" $widest $channel_count $max_channel]
}

# SCAN CHAINS
# Follow each scan_in port through SI and QN, and through buffers and
# inverters that repair may have added, to its scan_out port.
proc next_stage { net } {
  foreach pin [$net getITerms] {
    if { [$pin isOutputSignal] } {
      continue
    }
    set inst [$pin getInst]
    set master [[$inst getMaster] getName]
    if { [$pin getMTerm] != "NULL" && [[$pin getMTerm] getName] == "SI" } {
      return [list flop $inst]
    }
    if { [regexp {^(BUF|INV|HB)} $master] } {
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          return [list net [$output getNet]]
        }
      }
    }
  }
  return {}
}

if { $scan_chains > 0 } {
  set chains 0
  set longest 0
  set chained 0
  set broken {}
  foreach port [$block getBTerms] {
    if { ![regexp {^scan_in(?:\[(\d+)\])?$} [$port getName] -> bit] } {
      continue
    }
    if { [llength $scan_bits] > 0 && [lsearch -exact $scan_bits $bit] < 0 } {
      continue
    }
    set net [$port getNet]
    set length 0
    set ending ""
    while { $net != "NULL" && $length <= 100000 } {
      foreach out [$net getBTerms] {
        if { [string match scan_out* [$out getName]] } {
          set ending [$out getName]
        }
      }
      if { $ending != "" } {
        break
      }
      set step [next_stage $net]
      if { [llength $step] == 0 } {
        break
      }
      lassign $step kind object
      if { $kind == "flop" } {
        incr length
        set net [[$object findITerm QN] getNet]
      } else {
        set net $object
      }
    }
    if { $ending == "" || $length == 0 } {
      lappend broken "[$port getName] after $length flops"
      continue
    }
    incr chains
    incr chained $length
    set longest [expr { max($longest, $length) }]
  }
  set scan_flops 0
  set plain_flops 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [string match SDFH* [$master getName]] } {
      incr scan_flops
    } elseif { [regexp {^(DFF|SDFL|DHL|DLL)} [$master getName]] } {
      incr plain_flops
    }
  }
  verdict [expr { $chains == $scan_chains && [llength $broken] == 0 }] scan/chains \
    "$chains chains from scan_in to scan_out, target $scan_chains, broken: $broken"
  verdict [expr { $longest <= $max_chain_length }] scan/length \
    "longest chain $longest flops, at most $max_chain_length"
  verdict [expr { $chained == $scan_flops && $plain_flops <= $unscanned_flops }] scan/coverage \
    "$chained of $scan_flops scan flops in chains, $plain_flops flops without scan, at most $unscanned_flops"
}

puts "check_floorplan: $passed passed, $failed failed"
if { $failed > 0 } {
  exit 1
}
