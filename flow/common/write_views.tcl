# LOAD
# Every session loads one corner only. With several corners loaded,
# write_timing_model gives every view the slow clock-to-output.
set view $::env(VIEW)
set output $::env(VIEW_OUTPUT)
suppress_message STA 1212
if { $view != "lef" && [llength $::env(VIEW_LIBERTY)] == 0 } {
  error "no Liberty files for the $view view"
}
foreach library $::env(VIEW_LIBERTY) {
  read_liberty $library
}
read_db $::env(VIEW_ODB)

# ABSTRACT
if { $view == "lef" } {
  write_abstract_lef -bloat_occupied_layers $output
  exit
}

# PARASITICS
# The SPEF is read ahead of the constraints, because at_mean_arrival picks its
# reference register from the extracted clock tree.
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1

# CONSTRAINTS BY MODE AND CORNER
# The log names the reference pins, which move with the corner and the mode.
if { $view == "sdc" } {
  set ::env(SIGNOFF_MODE) $::env(VIEW_MODE)
  read_sdc $::env(VIEW_SDC)
  write_sdc -no_timestamp $output
  set written [open $output]
  set references [dict create]
  foreach {match pin} [regexp -all -inline {\-reference_pin \[get_pins \{([^\}]+)\}\]} [read $written]] {
    dict incr references $pin
  }
  close $written
  dict for {pin count} $references {
    puts "views: $count port delays count from $pin"
  }
  exit
}

# TIMING MODEL
# The model is written in the flow's mode, which leaves scan_en free, so the
# scan arcs and the functional arcs are both in it. set_driving_cell is left
# out, because write_timing_model would count the clock port's driver into
# every arc.
unset -nocomplain ::env(SIGNOFF_MODE)
file mkdir $::env(VIEW_WORK)
set model_sdc $::env(VIEW_WORK)/[file tail [file rootname $output]]_model.sdc
set source [open $::env(VIEW_SDC)]
set copy [open $model_sdc w]
set dropped 0
foreach line [split [read $source] "\n"] {
  if { [regexp {^\s*set_driving_cell\s} $line] } {
    incr dropped
    continue
  }
  puts $copy $line
}
close $source
close $copy
puts "views: $dropped set_driving_cell lines left out of $model_sdc"

read_sdc $model_sdc

# A load set after the SPEF is timed wrongly until the SPEF is read again. With
# a single read, the tile's clock to output came out 9 ps slower at SS.
read_spef $::env(VIEW_SPEF)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model $output

# CLOCK TREE PATHS
# write_timing_model takes the latest sink of a clock with the Liberty tree of a macro behind
# it, and then writes only the top's own latency to that macro's clock pin. In run top 19's
# views max_clock_tree_path of core_clk was therefore 252.5 ps at SS, the top's latency to a
# tile's clk pin, where the tile's registers come 289.8 ps after it, and below
# min_clock_tree_path (399.6 ps). Both arcs of each clock port are written again from
# report_clock_latency -include_internal_latency, which adds each macro's own tree, with the
# derates taken off, as write_timing_model leaves them out too. The log gives both figures.
unset_timing_derate
sta::redirect_string_begin
report_clock_latency -include_internal_latency -digits 3
set report [sta::redirect_string_end]
set clock ""
set edge ""
set latencies [dict create]
foreach line [split $report "\n"] {
  if { [regexp {^Clock (\S+)$} $line -> clock] } {
    set edge ""
  } elseif { [regexp {^(rise|fall) -> (rise|fall)$} $line -> from to] } {
    set edge [expr { $from == $to ? $from : "" }]
  } elseif { $edge != "" && [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency$} $line -> early late] } {
    dict set latencies $clock $edge [list $early $late]
  }
}

set clock_of [dict create]
foreach clock [all_clocks] {
  foreach clock_source [get_property $clock sources] {
    dict lappend clock_of [get_full_name $clock_source] [get_name $clock]
  }
}
set source [open $output]
set lines [split [read $source] "\n"]
close $source
set pin ""
set type ""
set edge ""
set written 0
set tree_pins {}
set edited {}
foreach line $lines {
  if { [regexp {^\s*pin\("([^"]+)"\)} $line -> pin] } {
    set type ""
  } elseif { [regexp {^\s*timing\(\)} $line] } {
    set type ""
  } elseif { [regexp {^\s*timing_type\s*:\s*(\w+);} $line -> type] } {
  } elseif { [regexp {^\s*cell_(rise|fall)\(scalar\)} $line -> edge] } {
  } elseif { [regexp {^(\s*)values\("([-0-9.eE+]+)"\);} $line -> indent model]
             && ($type == "min_clock_tree_path" || $type == "max_clock_tree_path") } {
    set clocks [expr { [dict exists $clock_of $pin] ? [dict get $clock_of $pin] : {} }]
    if { [llength $clocks] != 1 } {
      error "views: $pin has $type arcs and [llength $clocks] clocks"
    }
    set name [lindex $clocks 0]
    if { ![dict exists $latencies $name $edge] } {
      error "views: report_clock_latency gave no $edge latency for $name"
    }
    lassign [dict get $latencies $name $edge] early late
    set value [expr { $type == "min_clock_tree_path" ? $early : $late }]
    puts [format "views: %s %s %s: %.3f ps from write_timing_model, %.3f ps written" $pin $type $edge $model $value]
    set line "${indent}values(\"[format %.5f $value]\");"
    incr written
    lappend tree_pins $pin
  }
  lappend edited $line
}
set tree_pins [lsort -unique $tree_pins]
if { $written != 4 * [llength $tree_pins] } {
  error "views: $written clock tree path values rewritten for [llength $tree_pins] clock pins, 4 each expected"
}
set target [open $output w]
puts -nonewline $target [join $edited "\n"]
close $target
puts "views: $written clock tree path values written for [join $tree_pins {, }]"
