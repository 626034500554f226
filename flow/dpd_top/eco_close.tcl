# Closing repair rounds on the routed top (8_eco_close), between the second repair round
# (8_eco_setup) and the threshold-voltage swap (9_eco_vt).
#
# The rounds before this one repair slew with repair_design, which times every net that it makes
# or changes on wire-load models once a SPEF is loaded (EST-0027): run top 17's second round
# counted 216 nets as repaired and the extraction after it still showed 33 pins over the
# library's 320 ps at SS. The misses it left are of three kinds, read on that extraction:
#   - long two-pin nets of the lower tiles' DAC data, whose repeaters stand in the row channel
#     and in the north strip, with the upper tile between them: the route goes round the tile,
#     about 200 um, and a larger driver gains less than 20 ps (wire11332/A: 370.5 ps with a
#     BUFx10, 352.7 ps with a BUFx24);
#   - small drivers of long nets (BUFx2 repeaters, INVx2, the DAC output buffers), where the
#     driver's own output slew is the miss;
#   - clock leaves whose driver stands far from its sinks: clkbuf_4_15__f_core_clk_north drives
#     seven flops 60 to 136 um to its right, 189.7 ps at SS and 186.2 ps at TT against the clock
#     slew limit of 60 ps at TT.
# Each round here judges on the extraction of the round before it, with the slow, typical and
# fast corners loaded, and
#   - moves the driver of each clock net whose register or SRAM clock pins exceed the clock aim
#     at TT to the middle of its sinks, and gives it at least a BUFx12f;
#   - gives every net with a pin over the slew aim at any corner the smallest driver of the same
#     function and threshold voltage that brings every pin of the net, and of the driver's input
#     nets, under the aim, timed on the same extracted wires (a resize leaves the wires as they
#     are);
#   - where no driver reaches the aim, puts a repeater on the net halfway between its driver and
#     its farthest load, outside every macro;
#   - repairs hold on the extraction, in rounds after the first;
# and then routes the touched nets again, extracts, and counts the misses. The rounds end when
# the extraction shows no miss, when a round does not lower the count, or after three rounds.
#
# The clock nets are otherwise left alone: only the drivers of the leaves named above move.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_route.tcl]

set input_stage 8_eco_setup
set output_stage 8_eco_close
set max_rounds 3
# Aims, with margins below the limits: the library's 320 ps data slew at every corner, and the
# specification's 60 ps clock pin slew at TT.
set slew_aim 295e-12
set slew_limit 320e-12
set clock_slew_aim 52e-12
set clock_slew_limit 60e-12
set dry_run [expr { [info exists ::env(ECO_CLOSE_DRY)] && $::env(ECO_CLOSE_DRY) }]

# LIBRARIES AND DESIGN
# Three corners, as sign-off times them. The flow's own stages load two (slow and fast), which
# leaves the typical corner of the clock slew limit unseen.
set nldm $::env(PLATFORM_DIR)/lib/NLDM
define_corners SS TT FF
foreach {corner view} {SS slow TT typ FF fast} {
  foreach flavour {LVT SLVT} {
    foreach name [list AO_${flavour}_${corner}_nldm_211120.lib.gz INVBUF_${flavour}_${corner}_nldm_220122.lib.gz \
                    OA_${flavour}_${corner}_nldm_211120.lib.gz SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz \
                    SEQ_${flavour}_${corner}_nldm_220123.lib] {
      read_liberty -corner $corner $nldm/asap7sc7p5t_$name
    }
  }
  read_liberty -corner $corner $::env(TILE_VIEWS)/dpd_tile_${view}.lib
  read_liberty -corner $corner $nldm/fakeram_256x64.lib
}
read_db $::env(RESULTS_DIR)/$input_stage.odb
read_sdc $::env(RESULTS_DIR)/$input_stage.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
if { [info exists ::env(LAYER_PARASITICS_FILE)] } {
  source $::env(LAYER_PARASITICS_FILE)
}
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc read_extraction { spef } {
  foreach corner {SS TT FF} {
    read_spef -corner $corner $spef
  }
}

# A name as a pattern that matches only itself. Database names carry their brackets escaped
# already, and STA names do not.
proc esc { name } {
  return [string map {[ \\[ ] \\] * \\* ? \\?} [string map {\\ ""} $name]]
}

proc sta_pin { iterm } {
  return [get_pins [esc "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
}

proc ps { seconds } {
  return [format %.1f [expr { $seconds * 1e12 }]]
}

# Worst slew of a pin or port over all corners, in seconds (0 where it has none).
proc max_slew { object } {
  if { $object eq "" || [catch { get_property $object slew_max } slew] || $slew eq "" } {
    return 0.0
  }
  return [expr { $slew * 1e-12 }]
}

# Worst slew of a pin at one corner, from report_slews (rise and fall, early and late).
proc slew_at { pin corner } {
  sta::redirect_string_begin
  report_slews -scenes $corner -digits 2 $pin
  set text [sta::redirect_string_end]
  # The figures follow the pin's name: "NAME ^ early:late v early:late".
  set text [string range $text [expr { [string first [get_full_name $pin] $text] + [string length [get_full_name $pin]] }] end]
  set worst 0.0
  foreach value [regexp -all -inline {[ ^v:]([0-9]+\.[0-9]+)} $text] {
    set value [string trimleft $value " ^v:"]
    if { $value > $worst } { set worst $value }
  }
  return [expr { $worst * 1e-12 }]
}

# Worst slew over every pin of a net (driver, loads and ports), all corners.
proc net_slew { net } {
  set worst 0.0
  foreach iterm [$net getITerms] {
    set slew [max_slew [sta_pin $iterm]]
    if { $slew > $worst } { set worst $slew }
  }
  foreach bterm [$net getBTerms] {
    set slew [max_slew [get_ports [esc [$bterm getName]]]]
    if { $slew > $worst } { set worst $slew }
  }
  return $worst
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

proc input_nets { inst } {
  set nets {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc driver_pin { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

proc center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# MISSES
# Data: every pin and port over the aim at any corner. Clock: the clock pins of registers and
# SRAMs over the clock aim at TT.
# Pins of standard cells only: the library limits apply to them. The tiles' and the SRAMs'
# views set no slew limit on their pins.
proc data_misses { aim } {
  set block [ord::get_db_block]
  set macros {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      dict set macros [string map {\\ ""} [$inst getName]] 1
    }
  }
  set nets {}
  set worst 0.0
  set count 0
  foreach object [get_pins -hierarchical *] {
    set slew [max_slew $object]
    if { $slew <= $aim } {
      continue
    }
    set name [get_full_name $object]
    if { [dict exists $macros [string range $name 0 [expr { [string last / $name] - 1 }]]] } {
      continue
    }
    incr count
    if { $slew > $worst } { set worst $slew }
    set net [get_nets -quiet -of_objects $object]
    set dbnet [expr { $net eq "" ? "NULL" : [sta::sta_to_db_net $net] }]
    if { $dbnet ne "NULL" && ![$dbnet isSpecial] } {
      dict set nets [$dbnet getName] $dbnet
    }
  }
  return [list $count $worst $nets]
}

proc clock_sink_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set clock_pin [expr { [$master getName] eq "fakeram_256x64" ? "clk" : [$master isBlock] ? "" : "CLK" }]
    if { $clock_pin eq "" } {
      continue
    }
    set iterm [$inst findITerm $clock_pin]
    if { $iterm ne "NULL" && [$iterm getNet] ne "NULL" } {
      lappend pins [sta_pin $iterm]
    }
  }
  return $pins
}

proc clock_misses { pins aim } {
  set nets {}
  set worst 0.0
  set count 0
  foreach pin $pins {
    set slew [slew_at $pin TT]
    if { $slew <= $aim } {
      continue
    }
    incr count
    if { $slew > $worst } { set worst $slew }
    set dbnet [sta::sta_to_db_net [get_nets -of_objects $pin]]
    dict set nets [$dbnet getName] $dbnet
  }
  return [list $count $worst $nets]
}

proc slack_ps { min_max } {
  return [expr { [sta::worst_slack_cmd $min_max] * 1e12 }]
}

# DRIVERS
# Cells of the same function and threshold voltage, stronger than the given one, weakest first.
proc stronger_cells { master_name } {
  if { ![regexp {^(.+?)x([0-9]+)(p[0-9]+)?([a-zA-Z]*)_(ASAP7_75t_[A-Z]+)$} $master_name -> base strength fraction suffix tail] } {
    return {}
  }
  set own [expr { $strength + ($fraction eq "" ? 0 : "0.[string range $fraction 1 end]") }]
  set found {}
  foreach cell [get_lib_cells -quiet */${base}x*_${tail}] {
    set name [get_name $cell]
    if { [dict exists $found $name] } { continue }
    if { ![regexp "^[string map {( \\( ) \\)} $base]x(\[0-9\]+)(p\[0-9\]+)?(\[a-zA-Z\]*)_${tail}\$" $name -> s f x] } { continue }
    set value [expr { $s + ($f eq "" ? 0 : "0.[string range $f 1 end]") }]
    if { $value <= $own } { continue }
    set barred 0
    foreach pattern $::env(DONT_USE_CELLS) {
      if { [string match $pattern $name] } { set barred 1 }
    }
    if { [[ord::get_db] findMaster $name] eq "NULL" } { set barred 1 }
    if { !$barred } { dict set found $name $value }
  }
  return [lmap pair [lsort -real -index 1 [lmap {k v} $found { list $k $v }]] { lindex $pair 0 }]
}

# The weakest stronger driver that brings the net and the driver's input nets under the aim,
# judged on the extracted wires. Returns the new master's name, or "" with the driver as it was.
proc resize_driver { inst net aim } {
  set old [[$inst getMaster] getName]
  set inst_object [get_cells [esc [$inst getName]]]
  foreach candidate [stronger_cells $old] {
    replace_cell $inst_object $candidate
    set worst [net_slew $net]
    foreach input [input_nets $inst] {
      set slew [net_slew $input]
      if { $slew > $worst } { set worst $slew }
    }
    if { $worst <= $aim } {
      return [list $candidate $worst]
    }
  }
  replace_cell $inst_object $old
  return {}
}

# A repeater halfway between a net's driver and its farthest load, moved out of every macro.
proc repeater_site { net } {
  set block [ord::get_db_block]
  set box [[driver_pin $net] getBBox]
  set dx [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set dy [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set far 0
  set fx $dx
  set fy $dy
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } { continue }
    lassign [center [$iterm getInst]] x y
    set d [expr { abs($x - $dx) + abs($y - $dy) }]
    if { $d > $far } { set far $d; set fx $x; set fy $y }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] ok x y
    set d [expr { abs($x - $dx) + abs($y - $dy) }]
    if { $d > $far } { set far $d; set fx $x; set fy $y }
  }
  set x [expr { ($dx + $fx) / 2 }]
  set y [expr { ($dy + $fy) / 2 }]
  set gap [expr { 3 * [$block getDbUnitsPerMicron] }]
  for { set pass 0 } { $pass < 4 } { incr pass } {
    set moved 0
    foreach inst [$block getInsts] {
      if { ![[$inst getMaster] isBlock] } { continue }
      set box [$inst getBBox]
      if { $x <= [$box xMin] - $gap || $x >= [$box xMax] + $gap || $y <= [$box yMin] - $gap || $y >= [$box yMax] + $gap } {
        continue
      }
      set options [list \
        [list [expr { $x - ([$box xMin] - $gap) }] [expr { [$box xMin] - $gap }] $y] \
        [list [expr { ([$box xMax] + $gap) - $x }] [expr { [$box xMax] + $gap }] $y] \
        [list [expr { $y - ([$box yMin] - $gap) }] $x [expr { [$box yMin] - $gap }]] \
        [list [expr { ([$box yMax] + $gap) - $y }] $x [expr { [$box yMax] + $gap }]]]
      set core [$block getCoreArea]
      set options [lsearch -all -inline -not -index 0 $options -*]
      set best ""
      foreach option [lsort -real -index 0 $options] {
        lassign $option d ox oy
        if { $ox > [$core xMin] && $ox < [$core xMax] && $oy > [$core yMin] && $oy < [$core yMax] } {
          set best $option
          break
        }
      }
      if { $best ne "" } {
        lassign $best d x y
        set moved 1
      }
    }
    if { !$moved } { break }
  }
  return [list $x $y $far]
}

# A clock leaf: its driver, as a BUFx12f at least, to the middle of its sinks. Where the sinks
# span more than split_span, they are split in two halves along the longer side, and a second
# driver of the same cell, fed from the same net as the first, takes the second half: both
# halves keep the same number of stages from the root.
set split_span [expr { 50 * $dbu }]
proc place_center { inst x y } {
  set box [$inst getBBox]
  $inst setPlacementStatus PLACED
  $inst setLocation [expr { $x - ([$box xMax] - [$box xMin]) / 2 }] [expr { $y - ([$box yMax] - [$box yMin]) / 2 }]
}

proc sinks_center { sinks } {
  set xs {}
  set ys {}
  foreach iterm $sinks {
    lassign [center [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [list [expr { ([lindex $xs 0] + [lindex $xs end]) / 2 }] [expr { ([lindex $ys 0] + [lindex $ys end]) / 2 }] \
    [expr { [lindex $xs end] - [lindex $xs 0] }] [expr { [lindex $ys end] - [lindex $ys 0] }]]
}

proc fix_clock_leaf { net round } {
  global split_span
  set block [ord::get_db_block]
  set inst [driver_of $net]
  if { $inst eq "NULL" || [$inst isDoNotTouch] || [[$inst getMaster] isBlock] } {
    return ""
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } { lappend sinks $iterm }
  }
  set master [[$inst getMaster] getName]
  if { [regexp {^BUFx(4|8)_} $master] } {
    replace_cell [get_cells [esc [$inst getName]]] BUFx12f_ASAP7_75t_L
  }
  lassign [center $inst] fx fy
  lassign [sinks_center $sinks] x y w h
  set moved [list [list [$inst getName] $fx $fy $x $y [llength $sinks]]]
  if { [llength $sinks] < 4 || ($w <= $split_span && $h <= $split_span) } {
    place_center $inst $x $y
    return [list $master [[$inst getMaster] getName] $w $h $moved]
  }
  # Equal stretches of the longer side, each no longer than split_span; the original driver
  # takes the first stretch that has sinks, and a clone each further one.
  set axis [expr { $w >= $h ? 0 : 1 }]
  set span [expr { $axis == 0 ? $w : $h }]
  set parts [expr { int(ceil(double($span) / $split_span)) }]
  set low [tcl::mathfunc::min {*}[lmap iterm $sinks { lindex [center [$iterm getInst]] $axis }]]
  set groups [lrepeat $parts {}]
  foreach iterm $sinks {
    set at [lindex [center [$iterm getInst]] $axis]
    set part [expr { min($parts - 1, int(double($at - $low) * $parts / $span)) }]
    lset groups $part [concat [lindex $groups $part] [list $iterm]]
  }
  set groups [lsearch -all -inline -not -exact $groups {}]
  set input [[$inst findITerm A] getNet]
  set input_kept [$input isDoNotTouch]
  set leaf_kept [$net isDoNotTouch]
  $input setDoNotTouch 0
  $net setDoNotTouch 0
  set moved {}
  set index 0
  foreach group $groups {
    lassign [sinks_center $group] gx gy
    if { $index == 0 } {
      place_center $inst $gx $gy
      lappend moved [list [$inst getName] $fx $fy $gx $gy [llength $group]]
      incr index
      continue
    }
    # The tree stage marks its trunk and leaf nets do-not-touch; the marks are lifted for these
    # connections and put back.
    set name [string map {\\ ""} [$inst getName]]_split${round}_$index
    set clone [odb::dbInst_create $block [$inst getMaster] $name]
    set clone_net [odb::dbNet_create $block [string map {\\ ""} [$net getName]]_split${round}_$index]
    $clone_net setSigType CLOCK
    [$clone findITerm A] connect $input
    [$clone findITerm Y] connect $clone_net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $clone_net
    }
    $clone_net setDoNotTouch $leaf_kept
    place_center $clone $gx $gy
    lappend moved [list $name {} {} $gx $gy [llength $group]]
    incr index
  }
  $input setDoNotTouch $input_kept
  $net setDoNotTouch $leaf_kept
  return [list $master [[$inst getMaster] getName] $w $h $moved]
}

proc um { value } {
  return [format %.1f [expr { double($value) / [[ord::get_db_block] getDbUnitsPerMicron] }]]
}

# EXTRACTION
# extract_parasitics writes every net's wire back in its own order and drops the min-area
# patches (RECT) that detailed routing added: in run top 18 the stage extracted in its own
# session, and its database came out with none of 8_eco_setup's 36,261 patches. The database is
# therefore written first and extracted in a session of its own, which writes only the SPEF.
proc extract_copy { odb spef } {
  write_db $odb
  set script [file rootname $spef].tcl
  set channel [open $script w]
  puts $channel "read_db $odb"
  puts $channel "define_process_corner -ext_model_index 0 X"
  puts $channel "extract_parasitics -ext_model_file $::env(RCX_RULES)"
  puts $channel "write_spef $spef"
  close $channel
  exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) $script > [file rootname $spef].log 2>@1
  read_extraction $spef
}

# ROUNDS
source $::env(PLATFORM_DIR)/fastroute.tcl
read_extraction $::env(RESULTS_DIR)/$input_stage.spef
set clock_pins [clock_sink_pins]
utl::info FLW 980 "ECO close: [llength $clock_pins] clock pins of registers and SRAMs"

proc count_misses { clock_pins } {
  global slew_limit clock_slew_limit
  lassign [data_misses $slew_limit] data_count data_worst
  lassign [clock_misses $clock_pins $clock_slew_limit] clock_count clock_worst
  set setup [slack_ps max]
  set hold [slack_ps min]
  set total [expr { $data_count + $clock_count + ($setup < 0) + ($hold < 0) }]
  utl::info FLW 981 [format "ECO close: %d pins over the data slew limit (worst %s ps), %d clock pins over the clock slew limit at TT (worst %s ps), setup %.1f ps, hold %.1f ps" \
    $data_count [ps $data_worst] $clock_count [ps $clock_worst] $setup $hold]
  return $total
}

set misses [count_misses $clock_pins]
set repeaters 0
for { set round 1 } { $round <= $max_rounds && $misses > 0 } { incr round } {
  utl::info FLW 982 "ECO close: round $round, $misses misses"
  set before [eco_snapshot $block]
  if { !$dry_run } {
    remove_fillers
    global_route -start_incremental
  }

  # Clock leaves.
  set edits 0
  lassign [clock_misses $clock_pins $clock_slew_aim] count worst nets
  set free {}
  dict for {name net} $nets {
    set fix [fix_clock_leaf $net $round]
    incr edits
    if { $fix eq "" } {
      utl::warn FLW 983 "ECO close: the driver of clock net $name cannot move"
      continue
    }
    lassign $fix old new w h moved
    utl::info FLW 984 [format "ECO close: clock net %s, %s -> %s, sinks over %s x %s um" $name $old $new [um $w] [um $h]]
    foreach move $moved {
      lassign $move inst fx fy x y sinks
      lappend free $inst
      set from [expr { $fx eq "" ? "new" : "from ([um $fx], [um $fy])" }]
      utl::info FLW 992 [format "ECO close:   %s %s to (%s, %s) um, %d sinks" $inst $from [um $x] [um $y] $sinks]
    }
  }

  # Data nets.
  lassign [data_misses $slew_aim] count worst nets
  dict for {name net} $nets {
    if { [$net getSigType] eq "CLOCK" } {
      continue
    }
    set inst [driver_of $net]
    if { $inst eq "NULL" } {
      utl::warn FLW 985 "ECO close: net $name over the aim ([ps [net_slew $net]] ps) is driven by a port"
      continue
    }
    set was [net_slew $net]
    set old [[$inst getMaster] getName]
    # A tile's output pin cannot be resized, so its net gets a repeater.
    set resized [expr { [[$inst getMaster] isBlock] ? "" : [resize_driver $inst $net $slew_aim] }]
    incr edits
    if { $resized ne "" } {
      utl::info FLW 986 [format "ECO close: net %s, %s %s -> %s, %s -> %s ps" $name [$inst getName] \
        $old [lindex $resized 0] [ps $was] [ps [lindex $resized 1]]]
      continue
    }
    lassign [repeater_site $net] x y far
    incr repeaters
    set buffer eco_close_rep_$repeaters
    set far_pins {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } { lappend far_pins [sta_pin $iterm] }
    }
    # A net whose only loads are output ports (dac7_valid in run top 25) has no input pin to
    # find the repeater behind, so its ports are looked at as well.
    set far_ports {}
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "OUTPUT" } { lappend far_ports [$bterm getName] }
    }
    insert_buffer -net [get_nets [esc $name]] -buffer_cell BUFx12f_ASAP7_75t_L \
      -location [list [um $x] [um $y]] -buffer_name $buffer -net_name eco_close_net_$repeaters
    # The new buffer now drives the net's loads.
    set new "NULL"
    foreach pin $far_pins {
      set driver [driver_of [sta::sta_to_db_net [get_nets -of_objects $pin]]]
      if { $driver ne "NULL" && $driver ne $inst } { set new $driver; break }
    }
    foreach port $far_ports {
      if { $new ne "NULL" } { break }
      set driver [driver_of [[$block findBTerm $port] getNet]]
      if { $driver ne "NULL" && $driver ne $inst } { set new $driver }
    }
    if { $new eq "NULL" } {
      utl::error FLW 991 "ECO close: no repeater found on net $name after insert_buffer"
    }
    lappend free [$new getName]
    set at [$new getLocation]
    utl::info FLW 987 [format "ECO close: net %s, %s ps with its driver %s, farthest load %s um away: repeater %s at (%s, %s) um" \
      $name [ps $was] [[$inst getMaster] getName] [um $far] [$new getName] [um [lindex $at 0]] [um [lindex $at 1]]]
  }

  # Hold and setup on the extraction, from the second round on.
  if { $round > 1 } {
    set cells [llength [$block getInsts]]
    if { [slack_ps min] < 3.0 } {
      repair_timing -hold -setup_margin 5 -hold_margin 5
    }
    if { [slack_ps max] < 0.0 } {
      repair_timing -setup -setup_margin 3
    }
    incr edits [expr { [llength [$block getInsts]] - $cells }]
  }

  # A round without an edit would only route the die again.
  if { $edits == 0 } {
    utl::warn FLW 993 "ECO close: round $round finds nothing to change, and the rounds stop"
    break
  }

  if { $dry_run } {
    utl::info FLW 988 "ECO close: dry run, nothing routed or written"
    exit
  }

  eco_legalize $block $before $free
  eco_route $block [eco_touched $block $before {} $free] $::env(REPORTS_DIR)/${output_stage}_drc_$round.rpt
  extract_copy $::env(RESULTS_DIR)/${output_stage}_round$round.odb $::env(RESULTS_DIR)/${output_stage}_round$round.spef
  set last $misses
  set misses [count_misses $clock_pins]
  if { $misses > 0 && $misses >= $last } {
    utl::warn FLW 989 "ECO close: round $round left $misses misses from $last, and the rounds stop"
    break
  }
}
if { $misses > 0 } {
  utl::warn FLW 990 "ECO close: $misses misses left; sign-off judges them"
}

# RESULTS
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_def $::env(RESULTS_DIR)/$output_stage.def
write_verilog -remove_cells [find_physical_only_masters] $::env(RESULTS_DIR)/$output_stage.v
write_sdc -no_timestamp $::env(RESULTS_DIR)/$output_stage.sdc
extract_copy $::env(RESULTS_DIR)/$output_stage.odb $::env(RESULTS_DIR)/$output_stage.spef
count_misses $clock_pins
