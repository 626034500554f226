# SCAN ENABLE DELAY
# Sourced by flat_load.tcl when FLAT_SCAN_EN_DELAY is 1, after the constraints are read in
# func mode. Both sign-off modes hold scan_en constant, so no check times it; this session lifts
# the constant and measures the late delay from the scan_en port to the farthest SE pin of the
# top's scan flops, of each tile's scan flops and of the root clock gates: the late arrival at
# the pin less the late arrival at the pins on the port's net, behind the SDC's input delay and
# driving cell.
# The integration notes take the figures; nothing here passes or fails the design.
unset_case_analysis [get_ports scan_en]
# get_property reads arrivals only once a report has searched the graph.
sta::redirect_string_begin
report_checks -from [get_ports scan_en] -format end
sta::redirect_string_end

proc late_arrival { pin } {
  set worst ""
  foreach property {arrival_max_rise arrival_max_fall} {
    set value [get_property $pin $property]
    if { $value ne "" && [string is double $value] && $value > -1e20 && ($worst eq "" || $value > $worst) } {
      set worst $value
    }
  }
  return $worst
}

# A port has no arrival property, so the reference is the earliest late arrival at the input
# pins on the port's net, which leaves out only the wire from the port to them.
set port_arrival ""
set port_net [get_nets -quiet scan_en]
if { [llength $port_net] != 1 } {
  fail "the top's netlist has no net scan_en"
  finish
}
set port_loads [get_pins -quiet -of_objects $port_net -filter "direction == input"]
foreach pin $port_loads {
  set arrival [late_arrival $pin]
  if { $arrival ne "" && ($port_arrival eq "" || $arrival < $port_arrival) } {
    set port_arrival $arrival
  }
}
if { $port_arrival eq "" } {
  fail "no input pin on the scan_en port's net has an arrival"
  finish
}
note [format "scan_en: late arrival %.1f ps at the %d input pins on the port's net" $port_arrival [llength $port_loads]]

set groups [dict create]
foreach pin [get_pins -hierarchical */SE] {
  set cell [[$pin instance] cell]
  set master [get_name $cell]
  set name [get_full_name $pin]
  if { [string match SDFH* $master] } {
    dict lappend groups [level $name] $pin
  } elseif { [string match ICG* $master] && [level $name] eq "top" } {
    dict lappend groups "root clock gates" $pin
  }
}
if { ![dict exists $groups top] || ![dict exists $groups "root clock gates"] } {
  fail "no SE pin of the top's scan flops or of its clock gates was found"
  finish
}
dict for {group pins} $groups {
  set worst ""
  set farthest ""
  set unreached 0
  foreach pin $pins {
    set arrival [late_arrival $pin]
    if { $arrival eq "" } {
      incr unreached
      continue
    }
    if { $worst eq "" || $arrival > $worst } {
      set worst $arrival
      set farthest [get_full_name $pin]
    }
  }
  if { $worst eq "" } {
    fail "scan_en reaches no SE pin of $group"
    continue
  }
  note [format "scan_en to the farthest SE pin of %s: %.1f ps, %s (%d pins, %d not reached)" \
    $group [expr { $worst - $port_arrival }] $farthest [llength $pins] $unreached]
}
finish
