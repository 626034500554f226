# Measured inputs of the top's clock tree balance (flow/dpd_top/post_cts.tcl), read and checked
# before the stage changes anything. Plain Tcl, so that flow/dpd_top/clock_inputs_selftest.tcl can
# run every check on bad inputs in tclsh. Each check raises a Tcl error with its reason; the stage
# turns it into FLW-1120 or FLW-1121.

# The minimum and maximum clock tree paths of the tile's clk pin in a Liberty view, in ps
proc tile_view_paths { path } {
  if { ![file readable $path] } {
    error "no tile view '$path'"
  }
  set file [open $path]
  set text [read $file]
  close $file
  if { ![regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> tile_min]
       || ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> tile_max] } {
    error "the tile view '$path' has no clock tree path"
  }
  return [list $tile_min $tile_max]
}

# The tile's register mean, at the slow corner without derates on the tile's own extraction,
# stands for the tile in the balance in place of the midpoint of the clock tree paths in its
# slow view (run top 21: 270.1 against 269.7 ps). The mean holds only for the tile that it was
# measured on, so the midpoint of the view that the stage reads must equal the midpoint committed
# with the mean to within 1 ps; a rebuilt tile whose tree moved needs its mean measured again.
proc clock_tile_mean { mean committed_midpoint view_midpoint } {
  foreach {what value} [list "register mean" $mean "committed midpoint" $committed_midpoint] {
    if { ![string is double -strict $value] } {
      error "the tile's $what '$value' is not a number"
    }
  }
  if { abs($view_midpoint - $committed_midpoint) > 1.0 } {
    error [format "the tile's slow view has a clock tree midpoint of %.1f ps, not the %.1f ps that was committed with the register mean %.1f ps; measure the tile's register mean again" \
      $view_midpoint $committed_midpoint $mean]
  }
  if { abs($mean - $committed_midpoint) > 15.0 } {
    error [format "the tile's register mean %.1f ps lies %.1f ps from its view's midpoint, more than the 15 ps of the tile aim" \
      $mean [expr { $mean - $committed_midpoint }]]
  }
  return $mean
}

# Each group's offset: its routed arrival less its placement estimate, at the slow corner without
# derates, measured on an earlier run of the same tree (flow/dpd_top/clock_trial/run.sh offsets).
# Lines of a group name and a number in ps; '#' starts a comment line. Every group of the design
# must be given once, and no other. The estimate times clock wires on M5, the most resistive of
# the clock layers, so routing speeds every group up (run top 25: -81.2 to -18.1 ps); an offset
# outside -120 to +20 ps belongs to another tree or another unit.
proc clock_offsets { path groups } {
  if { ![file readable $path] } {
    error "no offsets file '$path'"
  }
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file
  set offsets [dict create]
  set number 0
  foreach line $lines {
    incr number
    if { [regexp {^\s*(#.*)?$} $line] } {
      continue
    }
    if { ![regexp {^\s*(\S+)\s+(\S+)\s*$} $line -> group value] || ![string is double -strict $value] } {
      error "$path line $number is not a group and a number: '$line'"
    }
    if { [lsearch -exact $groups $group] < 0 } {
      error "$path line $number names $group, which is not a clock group of the design ([join $groups {, }])"
    }
    if { [dict exists $offsets $group] } {
      error "$path line $number gives $group a second time"
    }
    if { $value < -120.0 || $value > 20.0 } {
      error "$path line $number: the offset of $group, $value ps, is outside -120 to +20 ps"
    }
    dict set offsets $group $value
  }
  set missing {}
  foreach group $groups {
    if { ![dict exists $offsets $group] } {
      lappend missing $group
    }
  }
  if { [llength $missing] > 0 } {
    error "$path has no offset for [join $missing {, }]"
  }
  return $offsets
}
