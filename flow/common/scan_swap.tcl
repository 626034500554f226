# SWAP FLOPS FOR SCAN FLOPS
# Yosys maps every flop to DFFHQNx1 to x3, and each has an SDFH twin of the
# same drive and output polarity. The swap is done on the database because
# scan_replace crashes on asap7. Flops named in SCAN_EXCLUDE stay as they are.

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findBTerm scan_en]
if { $scan_enable == "NULL" } {
  utl::error FLW 901 "scan swap: the design has no scan_en port"
}
set scan_enable_net [$scan_enable getNet]
if { $scan_enable_net == "NULL" } {
  set scan_enable_net [odb::dbNet_create $block scan_en]
  $scan_enable connect $scan_enable_net
}

set excluded {}
if { [info exists ::env(SCAN_EXCLUDE)] } {
  set excluded $::env(SCAN_EXCLUDE)
}

set swapped 0
set kept 0
set others {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if { [$master isBlock] } {
    continue
  }
  if { ![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master_name -> drive flavour] } {
    if { [$master isSequential] && ![string match ICG* $master_name] } {
      lappend others "[$inst getName] ($master_name)"
    }
    continue
  }

  set name [$inst getName]
  set skip 0
  foreach pattern $excluded {
    if { [string match $pattern $name] } {
      set skip 1
    }
  }
  if { $skip } {
    incr kept
    continue
  }

  set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_${flavour}"]
  if { $scan_master == "NULL" } {
    utl::error FLW 902 "scan swap: no SDFHx${drive}_ASAP7_75t_${flavour} in the loaded libraries"
  }

  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set module [$inst getModule]
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  if { $module != "NULL" && $module != [$block getTopModule] } {
    $module addInst $scan_flop
  }
  dict for {pin net} $nets {
    if { $net != "NULL" } {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable_net

  # Until the chains are stitched, each flop shifts its own output.
  set output [dict get $nets QN]
  if { $output == "NULL" } {
    set output [odb::dbNet_create $block "${name}_scan_qn"]
    [$scan_flop findITerm QN] connect $output
  }
  [$scan_flop findITerm SI] connect $output
  incr swapped
}

if { [llength $others] > 0 } {
  utl::error FLW 903 "scan swap: flops without an SDFH twin: [lrange $others 0 9]"
}
utl::info FLW 904 "scan swap: $swapped flops now SDFH, $kept left out by SCAN_EXCLUDE"
