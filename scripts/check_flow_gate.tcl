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

# INPUTS
# GATE_ODB is always given. GATE_SDC with GATE_LIBS (one corner) adds the
# constraint checks, and GATE_GRID adds the power grid check.
set timing [info exists ::env(GATE_SDC)]
if { $timing } {
  foreach library $::env(GATE_LIBS) {
    read_liberty $library
  }
}
read_db $::env(GATE_ODB)
set block [ord::get_db_block]

# CONSTRAINED ENDPOINTS
if { $timing } {
  # A name that matches nothing is only a warning here, which ci.sh finds in the log.
  read_sdc $::env(GATE_SDC)
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
  set findings [string trim [sta::redirect_string_end]]
  verdict [expr { $findings == "" }] constraints/check_setup \
    [expr { $findings == "" ? "clean" : [join [lrange [split $findings "\n"] 0 9] "; "] }]
}

# MACROS
set core [$block getCoreArea]
set macros {}
set illegal {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  if { ![$inst isPlaced] } {
    lappend illegal "[$inst getName] unplaced"
  } elseif { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
    || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend illegal "[$inst getName] outside the core"
  }
}
foreach first $macros {
  foreach second $macros {
    if { [$first getId] >= [$second getId] } {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if { [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] } {
      lappend illegal "[$first getName] overlaps [$second getName]"
    }
  }
}
verdict [expr { [llength $illegal] == 0 }] macros/legal \
  "[llength $macros] macros, faults: [lrange $illegal 0 4]"

# SUPPLIES
set unconnected {}
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    set type [[$pin getMTerm] getSigType]
    if { $type ni {POWER GROUND} } {
      continue
    }
    set net [$pin getNet]
    if { $net == "NULL" || [$net getSigType] != $type } {
      lappend unconnected "[$inst getName]/[[$pin getMTerm] getName]"
    }
  }
}
verdict [expr { [llength $unconnected] == 0 }] supply/pins \
  "[llength $unconnected] supply pins off a net of their kind [lrange $unconnected 0 4]"

# check_power_grid counts every cell that is off a row as unconnected, so CI
# gives it the floorplan's database, whose cells are not placed yet.
if { [info exists ::env(GATE_GRID)] } {
  set supplies 0
  foreach net [$block getNets] {
    if { [$net getSigType] ni {POWER GROUND} } {
      continue
    }
    incr supplies
    set name [$net getName]
    set result [catch { check_power_grid -net $name } message]
    verdict [expr { $result == 0 && $message != 0 }] supply/grid/$name \
      [expr { $result == 0 ? "check_power_grid found the net whole" : $message }]
  }
  verdict [expr { $supplies >= 2 }] supply/nets "$supplies supply nets"
}

puts "check_flow_gate: $passed passed, $failed failed"
if { $failed > 0 } {
  exit 1
}
