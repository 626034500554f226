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
