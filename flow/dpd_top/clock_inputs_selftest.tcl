# Self-test of the clock tree stage's input checks (flow/dpd_top/clock_inputs.tcl), in tclsh:
#   tclsh flow/dpd_top/clock_inputs_selftest.tcl   (make top-clock-inputs-selftest)
# The committed inputs must pass, and every bad input below must be refused with its reason.
# Prints one line per case and CLOCK INPUTS SELFTEST PASS or FAIL.
set here [file dirname [info script]]
source [file join $here clock_inputs.tcl]
set offsets_file [file join $here clock_offsets.txt]
if { $argc != 2 } {
  puts "usage: tclsh clock_inputs_selftest.tcl TILE_MEAN TILE_MIDPOINT (the values that top.mk passes)"
  exit 2
}
lassign $argv mean midpoint
set groups {sram0 sram1 sram2 sram3 sram4 sram5 sram6 sram7 south west east north channel feeder
  tile0 tile1 tile2 tile3 tile4 tile5 tile6 tile7}
set failures 0
set work [file join [expr { [info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp" }] clock_inputs_selftest.[pid]]
file mkdir $work

proc expect { name want script } {
  set failed [catch { uplevel 1 $script } message]
  if { ($want eq "pass" && !$failed) || ($want eq "refuse" && $failed) } {
    puts [format "ok    %-34s %s" $name [expr { $failed ? "refused: $message" : "passed" }]]
  } else {
    puts [format "WRONG %-34s %s" $name [expr { $failed ? "refused: $message" : "passed, but must be refused" }]]
    incr ::failures
  }
}

# A copy of the committed offsets with one edit applied to its lines
proc variant { name edit } {
  set file [open $::offsets_file]
  set lines [split [string trimright [read $file] "\n"] "\n"]
  close $file
  set lines [apply [list lines $edit] $lines]
  set path [file join $::work $name.txt]
  set file [open $path w]
  puts $file [join $lines "\n"]
  close $file
  return $path
}
proc line_of { lines group } {
  return [lsearch -regexp $lines "^$group\\s"]
}

# A view's clock tree paths as write_timing_model writes them, and one without them
proc view_file { name with_paths } {
  set path [file join $::work $name.lib]
  set file [open $path w]
  puts $file "library (dpd_tile) {\n  cell (dpd_tile) {\n    pin (clk) {"
  if { $with_paths } {
    foreach kind {min max} value {249.7 289.8} {
      puts $file "      timing() {\n        timing_sense : positive_unate;\n        timing_type : ${kind}_clock_tree_path;"
      puts $file "        cell_rise(scalar) {\n          values(\"$value\");\n        }\n      }"
    }
  }
  puts $file "    }\n  }\n}"
  close $file
  return $path
}
expect "view with clock tree paths" pass {
  if { [tile_view_paths [view_file good 1]] ne {249.7 289.8} } { error "read [tile_view_paths [view_file good 1]]" }
}
expect "view without clock tree paths" refuse { tile_view_paths [view_file bad 0] }
expect "no view" refuse { tile_view_paths [file join $work none.lib] }
expect "committed offsets" pass { clock_offsets $offsets_file $groups }
expect "committed tile mean" pass { clock_tile_mean $mean $midpoint $midpoint }
expect "view midpoint 0.9 ps off" pass { clock_tile_mean $mean $midpoint [expr { $midpoint + 0.9 }] }

expect "no offsets file" refuse { clock_offsets [file join $work none.txt] $groups }
expect "unparsed line" refuse {
  clock_offsets [variant unparsed { lreplace $lines 2 2 "sram1 oops" }] $groups
}
expect "group missing" refuse {
  clock_offsets [variant missing { lreplace $lines [line_of $lines tile3] [line_of $lines tile3] }] $groups
}
expect "group given twice" refuse {
  clock_offsets [variant twice { linsert $lines end [lindex $lines [line_of $lines north]] }] $groups
}
expect "unknown group" refuse {
  clock_offsets [variant unknown { linsert $lines end "tile8 -20.0" }] $groups
}
expect "offset too large" refuse {
  clock_offsets [variant large { lreplace $lines [line_of $lines east] [line_of $lines east] "east -173.08" }] $groups
}
expect "offset positive beyond 20 ps" refuse {
  clock_offsets [variant positive { lreplace $lines [line_of $lines west] [line_of $lines west] "west 27.07" }] $groups
}
expect "view midpoint 1.5 ps off" refuse { clock_tile_mean $mean $midpoint [expr { $midpoint + 1.5 }] }
expect "tile mean 20 ps off" refuse { clock_tile_mean [expr { $midpoint + 20.0 }] $midpoint $midpoint }
expect "tile mean not a number" refuse { clock_tile_mean 270.1ps $midpoint $midpoint }

file delete -force $work
if { $failures == 0 } {
  puts "CLOCK INPUTS SELFTEST PASS"
  exit 0
}
puts "CLOCK INPUTS SELFTEST FAIL: $failures cases"
exit 1
