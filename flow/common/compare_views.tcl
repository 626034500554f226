# Usage: tclsh compare_views.tcl VIEW_DIR DESIGN OUTPUT_PIN INPUT_PIN

lassign $argv folder design output_pin input_pin

# READ TABLES
# write_timing_model puts one statement on a line, so a view is read line by
# line into a dict from {pin related_pin timing_type table} to the table's values.
proc read_tables {path} {
  set channel [open $path]
  set tables {}
  set pin ""
  set values ""
  while { [gets $channel line] >= 0 } {
    if { $values != "" } {
      append values $line
    } elseif { [regexp {^\s*pin\("([^"]+)"\)} $line -> pin] } {
      continue
    } elseif { [regexp {^\s*timing\(\)} $line] } {
      set related ""
      set type combinational
    } elseif { [regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related] } {
      continue
    } elseif { [regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type] } {
      continue
    } elseif { [regexp {^\s*(\w+)\((template_\w+|scalar)\)\s*\{} $line -> table] } {
      continue
    } elseif { [regexp {^\s*values\(} $line] } {
      set values $line
    }
    if { $values != "" && [string match "*);*" $values] } {
      regsub -all {[^-0-9.eE+,]} [regsub {^\s*values} $values ""] "" numbers
      dict set tables [list $pin $related $type $table] [split $numbers ","]
      set values ""
    }
  }
  close $channel
  return $tables
}

foreach corner {slow typ fast} {
  set tables($corner) [read_tables $folder/${design}_$corner.lib]
}

# ARCS BY CORNER
# The first entry of a table is the lightest load of an output, and the only
# entry of a scalar constraint.
set clock_pin ""
dict for {key numbers} $tables(slow) {
  lassign $key pin related type
  if { $pin == $output_pin && $type == "rising_edge" } {
    set clock_pin $related
  }
}
if { $clock_pin == "" } {
  puts "FAIL $design: no clock to output arc on $output_pin"
  exit 1
}

set rows [list \
  [list "$clock_pin max_clock_tree_path" [list $clock_pin "" max_clock_tree_path cell_rise]] \
  [list "$clock_pin min_clock_tree_path" [list $clock_pin "" min_clock_tree_path cell_rise]] \
  [list "$output_pin clock to output, rise" [list $output_pin $clock_pin rising_edge cell_rise]] \
  [list "$output_pin clock to output, fall" [list $output_pin $clock_pin rising_edge cell_fall]] \
  [list "$input_pin setup, rise" [list $input_pin $clock_pin setup_rising rise_constraint]] \
  [list "$input_pin hold, rise" [list $input_pin $clock_pin hold_rising rise_constraint]]]

puts [format "%-44s %10s %10s %10s" "$design arc (ps)" slow typ fast]
foreach row $rows {
  lassign $row label key
  set line [format "%-44s" $label]
  foreach corner {slow typ fast} {
    if { ![dict exists $tables($corner) $key] } {
      puts "FAIL $design: the $corner view has no table $key"
      exit 1
    }
    set value [lindex [dict get $tables($corner) $key] 0]
    set measured($label,$corner) $value
    append line [format " %10.1f" $value]
  }
  puts $line
}

# CHECKS
# The fast view must be a view of its own. At FF an ASAP7 cell is about half
# as slow as at SS, so a fast clock to output above 80% of the slow one means
# that the slow corner leaked into the fast view.
set failed 0
set label "$output_pin clock to output, rise"
set slow $measured($label,slow)
set typical $measured($label,typ)
set fast $measured($label,fast)
if { $fast > 0.8 * $slow } {
  puts "FAIL $design: fast clock to output $fast ps is not clearly below slow $slow ps"
  set failed 1
}
if { !($fast < $typical && $typical < $slow) } {
  puts "FAIL $design: clock to output is not ordered fast < typ < slow"
  set failed 1
}

# A register behind the clock pin cannot be reached both before the earliest and after the
# latest sink, so the maximum clock tree path must not lie below the minimum, at any corner.
foreach corner {slow typ fast} {
  set early $measured($clock_pin min_clock_tree_path,$corner)
  set late $measured($clock_pin max_clock_tree_path,$corner)
  if { $late < $early } {
    puts "FAIL $design: the $corner view's max_clock_tree_path $late ps is below its min_clock_tree_path $early ps"
    set failed 1
  }
}

set common 0
set same 0
dict for {key numbers} $tables(slow) {
  if { [dict exists $tables(fast) $key] } {
    incr common
    if { [dict get $tables(fast) $key] == $numbers } {
      incr same
    }
  }
}
puts "$design: [dict size $tables(slow)] tables in the slow view, [dict size $tables(fast)] in the fast view,\
  $common in both, $same of them equal"
if { $common == 0 || $same == $common } {
  puts "FAIL $design: the fast view repeats the slow view's tables"
  set failed 1
}

if { $failed } {
  exit 1
}
puts "$design: slow, typ and fast views differ as their corners do"
