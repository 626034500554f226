# CLOCK WIRE ESTIMATE
# The platform's clock estimate is 51 ohm/um, while the trunks route on M5 at about 19.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder puts macros on a tree of their own, which clocked the SRAMs well ahead of
# the record registers that drive them. Their clock pins leave the net here and join the
# register tree in post_cts.tcl.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] ne "fakeram_256x64" } {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if { $net == "NULL" } {
    utl::error FLW 921 "pre-CTS: [$inst getName]/clk has no net"
  }
  lappend ::sram_clock_pins [list $pin [$net getName]]
  $pin disconnect
}
utl::info FLW 922 "pre-CTS: [llength $::sram_clock_pins] SRAM clock pins taken off the clock net"
