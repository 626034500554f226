# STITCH SCAN CHAINS BY LOCATION
# SCAN_CHAINS holds triples of clock port, first chain and chain count, for
# example "clk 0 6". A domain's flops are cut into that many strips of equal
# count from west to east. Each chain runs north through the west half of its
# strip and back south through the east half, so it starts and ends near the
# south edge where the scan pins are. SDFH has only QN, so every chain inverts
# at each stage.

proc scan_port { base index } {
  set block [ord::get_db_block]
  set port [$block findBTerm "${base}\[$index\]"]
  if { $port == "NULL" } {
    set port [$block findBTerm $base]
  }
  if { $port == "NULL" } {
    utl::error FLW 911 "scan stitch: no port ${base}\[$index\]"
  }
  return $port
}

proc scan_clock_port { flop } {
  set net [[$flop findITerm CLK] getNet]
  for { set depth 0 } { $net != "NULL" && $depth < 16 } { incr depth } {
    foreach port [$net getBTerms] {
      if { [$port getIoType] == "INPUT" } {
        return [regsub {\[.*$} [$port getName] ""]
      }
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return ""
    }
    set gate [$driver getInst]
    set next "NULL"
    foreach pin {CLK A} {
      set input [$gate findITerm $pin]
      if { $input != "NULL" } {
        set next [$input getNet]
        break
      }
    }
    set net $next
  }
  return ""
}

proc scan_center { flop } {
  set box [$flop getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Bands of ten rows, alternating direction, from south to north or back.
proc scan_serpentine { flops northward } {
  set row_height [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
  set band [expr { 10 * $row_height }]
  set keyed {}
  foreach flop $flops {
    lassign [scan_center $flop] x y
    set row [expr { $y / $band }]
    if { !$northward } {
      set row [expr { -$row }]
    }
    set along [expr { $row % 2 == 0 ? $x : -$x }]
    lappend keyed [list $row $along $flop]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc scan_disconnect_drivers { net } {
  foreach pin [$net getITerms] {
    if { ![$pin isOutputSignal] } {
      continue
    }
    set inst [$pin getInst]
    $pin disconnect
    set used 0
    foreach other [$inst getITerms] {
      if { [$other isOutputSignal] && [$other getNet] != "NULL" } {
        set used 1
      }
    }
    if { !$used } {
      odb::dbInst_destroy $inst
    }
  }
}

set block [ord::get_db_block]
set db [ord::get_db]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]

# FLOPS BY CLOCK PORT
set domains {}
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  dict lappend domains [scan_clock_port $inst] $inst
}

set stitched_domains {}
foreach {clock first count} $::env(SCAN_CHAINS) {
  if { ![dict exists $domains $clock] } {
    utl::error FLW 912 "scan stitch: no scan flop is clocked from port $clock"
  }
  lappend stitched_domains $clock
  set flops [dict get $domains $clock]

  # STRIPS OF EQUAL COUNT
  set by_x {}
  foreach flop $flops {
    lappend by_x [list [lindex [scan_center $flop] 0] $flop]
  }
  set by_x [lsort -integer -index 0 $by_x]
  set total [llength $by_x]

  for { set chain 0 } { $chain < $count } { incr chain } {
    set start [expr { $chain * $total / $count }]
    set end [expr { ($chain + 1) * $total / $count - 1 }]
    set strip {}
    foreach item [lrange $by_x $start $end] {
      lappend strip [lindex $item 1]
    }
    set middle [expr { [llength $strip] / 2 }]
    set order [concat \
      [scan_serpentine [lrange $strip 0 [expr { $middle - 1 }]] 1] \
      [scan_serpentine [lrange $strip $middle end] 0]]

    # CONNECT SI TO THE PREVIOUS STAGE
    set index [expr { $first + $chain }]
    set previous [[scan_port scan_in $index] getNet]
    if { $previous == "NULL" } {
      set previous [odb::dbNet_create $block "scan_in_$index"]
      [scan_port scan_in $index] connect $previous
    }
    foreach flop $order {
      set shift_in [$flop findITerm SI]
      $shift_in disconnect
      $shift_in connect $previous
      set previous [[$flop findITerm QN] getNet]
    }

    # DRIVE SCAN_OUT FROM THE LAST STAGE
    set out_port [scan_port scan_out $index]
    set out_net [$out_port getNet]
    if { $out_net == "NULL" } {
      set out_net [odb::dbNet_create $block "scan_out_$index"]
      $out_port connect $out_net
    }
    scan_disconnect_drivers $out_net
    regexp {_ASAP7_75t_(\w+)$} [[[lindex $order end] getMaster] getName] -> flavour
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_$flavour] "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    lassign [scan_center [lindex $order end]] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    puts $report "chain $index clock $clock length [llength $order]"
    foreach flop $order {
      puts $report "  [$flop getName]"
    }
    utl::info FLW 913 "scan stitch: chain $index on $clock holds [llength $order] flops"
  }
}

foreach clock [dict keys $domains] {
  if { [lsearch -exact $stitched_domains $clock] < 0 } {
    utl::error FLW 914 "scan stitch: [llength [dict get $domains $clock]] scan flops on '$clock' belong to no chain"
  }
}
close $report
global_connect
