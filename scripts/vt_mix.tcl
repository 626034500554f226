# Usage: VT_ODB=<database> [VT_LIMIT_PCT=32] openroad -exit -no_init scripts/vt_mix.tcl
# Counts standard cells by threshold flavour from the master's suffix. Taps,
# fill and decap cells are left out, and so are macros.
set limit 32.0
if { [info exists ::env(VT_LIMIT_PCT)] } {
  set limit $::env(VT_LIMIT_PCT)
}
read_db $::env(VT_ODB)

array set count {L 0 R 0 SL 0 other 0}
set total 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] != "CORE" } {
    continue
  }
  set name [$master getName]
  if { [regexp {^(TAPCELL|FILLER|DECAP)} $name] } {
    continue
  }
  if { [regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour] } {
    incr count($flavour)
  } else {
    incr count(other)
  }
  incr total
}

if { $total == 0 } {
  puts "FAIL vt_mix: no standard cells found in $::env(VT_ODB)"
  exit 1
}
set slvt_pct [expr {100.0 * $count(SL) / $total}]
puts [format "cells %d: LVT %d, RVT %d, SLVT %d (%.2f%%), other %d" \
  $total $count(L) $count(R) $count(SL) $slvt_pct $count(other)]
if { $slvt_pct > $limit } {
  puts [format "FAIL vt_mix: SLVT is %.2f%% of cells, over %.1f%%" $slvt_pct $limit]
  exit 1
}
puts [format "PASS vt_mix: SLVT is %.2f%% of cells, at most %.1f%%" $slvt_pct $limit]
