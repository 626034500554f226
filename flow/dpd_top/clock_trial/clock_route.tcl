# Routes the clock nets of a top database alone and extracts them, so that clock trees can be
# compared on routed wires in minutes rather than after the whole detailed route.
#
# Every net that is not a clock, power or ground net is marked special in a copy of the
# database, so that neither router takes it and it has no wire; the clock nets keep their layers (M5 to M7) and the trunks their double-spacing rule. The
# clock wires then see no signal wires beside them and no congestion, so they come out faster
# than in the full route: the figures are compared between trees on this same basis, and the
# difference to the full route is measured on a tree that has both.
#
# Run through the flow's `run` target, with
#   CLOCK_ROUTE_ODB  database, relative to the results folder
#   CLOCK_ROUTE_SDC  its SDC, relative to the results folder
#   CLOCK_ROUTE_OUT  stem of the outputs: STEM.odb (the routed clock nets) and STEM.spef
#   CLOCK_ROUTE_GLOBAL_ONLY  1 stops after the global route and judges the tree on it with
#                    judge.tcl in this session
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CLOCK_ROUTE_ODB) $::env(CLOCK_ROUTE_SDC)
set block [ord::get_db_block]

set skipped 0
set kept 0
foreach net [$block getNets] {
  set type [$net getSigType]
  if { $type eq "CLOCK" } {
    incr kept
    continue
  }
  if { $type eq "POWER" || $type eq "GROUND" || [$net isSpecial] } {
    continue
  }
  $net setSpecial
  incr skipped
}
utl::info FLW 965 "clock route: $kept clock nets routed, $skipped other nets left unrouted"
if { $kept == 0 } {
  utl::error FLW 966 "clock route: the database has no clock net"
}

source $::env(PLATFORM_DIR)/fastroute.tcl
global_route -congestion_iterations 30 -verbose
if { [info exists ::env(CLOCK_ROUTE_GLOBAL_ONLY)] && $::env(CLOCK_ROUTE_GLOBAL_ONLY) eq "1" } {
  set ::judge_in_session 1
  set ::env(JUDGE_WIRES) global_route
  source [file join [file dirname [info script]] judge.tcl]
  exit
}
detailed_route \
  -verbose 1 -output_drc $::env(CLOCK_ROUTE_OUT)_drc.rpt
set unrouted 0
foreach net [$block getNets] {
  if { [$net getSigType] eq "CLOCK" && [$net getWire] == "NULL" && [llength [$net getITerms]] > 1 } {
    incr unrouted
  }
}
if { $unrouted > 0 } {
  utl::error FLW 967 "clock route: $unrouted clock nets have no wire"
}
write_db $::env(CLOCK_ROUTE_OUT).odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(CLOCK_ROUTE_OUT).spef
utl::info FLW 968 "clock route: wrote $::env(CLOCK_ROUTE_OUT).odb and .spef"
