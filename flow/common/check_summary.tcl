# Findings go to the log and to summary.txt, and finish exits 1 after any failure.
set ::failures {}

proc open_summary {folder} {
  set ::summary [open $folder/summary.txt w]
}

proc note {line} {
  puts $line
  puts $::summary $line
  flush $::summary
}

proc fail {reason} {
  lappend ::failures $reason
  note "FAIL $reason"
}

proc finish {} {
  if { [llength $::failures] } {
    note "RESULT FAIL [join $::failures {; }]"
    close $::summary
    exit 1
  }
  note "RESULT PASS"
  close $::summary
  exit 0
}
