# ============================================================================
# top_ir.tcl : the top's static drop with each partition's power spread
# ============================================================================
#
# Stands in for the sign-off drop check at the top, whose analysis puts each
# hardened partition's whole power at one node of each of its supply straps,
# at the partition's centre (see signoff/pending, wpq_top:ir). This check
# solves the same grid with the same solver, supply, layer resistances,
# feed points and cell powers, all read from the sign-off run's own input
# for the net (ir/NET.tcl), and differs in one thing: each partition's power
# is drawn from draw points along its M6 supply straps, IR_STEP um apart.
# With IR_SPREAD=weighted (the default) each point draws the power of the
# partition's own cells and macros that lie nearest to it: every instance's
# power from the partition's own sign-off power run (power/instances.tsv),
# at its place in the partition's final DEF, goes to the nearest draw point
# of the net. The shares scale the partition's power as the top's run gives
# it. With IR_SPREAD=equal every point draws an equal part. The partition's
# own drop, from its own sign-off run, comes on top and is reported beside
# this figure.
#
# Environment
#   IR_NET    VDD or VSS
#   IR_SETUP  the sign-off run's ir/NET.tcl
#   IR_ODB    the top's final database
#   IR_OUT    folder for the voltage and current files
#   IR_SPREAD weighted (default) or equal
#   IR_DRAWS  for weighted: MASTER DEF TSV for each partition master, the
#             partition's final DEF and its sign-off run's instance powers
#   IR_MACRO_MW  MASTER MW pairs: the power that sign-off adds to each
#             copy of a macro ([power] macro_mw of the partition's
#             configuration)
#   IR_STEP   um between draw points along a strap (default 5.184); a step
#             of 0 puts each partition's power at one point per strap at its
#             centre, in equal parts, as the sign-off analysis does
#   IR_LIMIT  drop limit in percent of the supply (default 2.0)
# It prints the worst drop and exits 1 if it is over the limit or if
# anything is missing.

proc fail {text} {
  puts "top_ir: FAIL $text"
  exit 1
}

foreach name {IR_NET IR_SETUP IR_ODB IR_OUT} {
  if {![info exists ::env($name)]} { fail "$name is not set" }
}
set net_name $::env(IR_NET)
set step  [expr {[info exists ::env(IR_STEP)] ? double($::env(IR_STEP)) : 5.184}]
set spread [expr {[info exists ::env(IR_SPREAD)] ? $::env(IR_SPREAD) : "weighted"}]
if {$spread ni {weighted equal}} { fail "IR_SPREAD is $spread, not weighted or equal" }
if {$step <= 0} { set spread equal }
set limit [expr {[info exists ::env(IR_LIMIT)] ? double($::env(IR_LIMIT)) : 2.0}]
file mkdir $::env(IR_OUT)

# ----------------------------------------------------------------------------
# Inputs of the sign-off run: supply, cell powers, resistances, feed points
# ----------------------------------------------------------------------------
if {![file readable $::env(IR_SETUP)]} { fail "no sign-off input $::env(IR_SETUP)" }
namespace eval ::so {}
set source [open $::env(IR_SETUP)]
set found {}
while {[gets $source line] >= 0} {
  if {[regexp {^set ::so::(volts|watts|ohms|sources) } $line -> key]} {
    eval $line
    lappend found $key
  }
}
close $source
foreach key {volts watts ohms sources} {
  if {$key ni $found} { fail "$::env(IR_SETUP) sets no ::so::$key" }
}
if {[llength $::so::sources] == 0} { fail "no feed points" }

read_db $::env(IR_ODB)
set db    [ord::get_db]
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set micron [$block getDbUnitsPerMicron]
set net [$block findNet $net_name]
if {$net eq "NULL"} { fail "no net $net_name" }
set sig_type [$net getSigType]

dict for {layer ohms} $::so::ohms { [$tech findLayer $layer] setResistance $ohms }
foreach other [$block getNets] {
  if {[$other getSigType] eq "POWER"}  { set_pdnsim_net_voltage -net [$other getName] -voltage $::so::volts }
  if {[$other getSigType] eq "GROUND"} { set_pdnsim_net_voltage -net [$other getName] -voltage 0 }
}

# ----------------------------------------------------------------------------
# Draw points of each partition
# ----------------------------------------------------------------------------

# One sink master, read as LEF so that the timing network knows it: a
# supply pin of 4 x 4 nm on M6, which the solver ties to the partition's
# strap beneath it.
set m6 [$tech findLayer M6]
set lef_file $::env(IR_OUT)/top_ir_sink.lef
set lef [open $lef_file w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
puts $lef "MACRO TOP_IR_SINK\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE 0.004 BY 0.004 ;"
puts $lef "  PIN $net_name\n    DIRECTION INOUT ;\n    USE [expr {$sig_type eq "POWER" ? "POWER" : "GROUND"}] ;"
puts $lef "    PORT\n      LAYER M6 ;\n        RECT 0 0 0.004 0.004 ;\n    END\n  END $net_name\nEND TOP_IR_SINK\nEND LIBRARY"
close $lef
read_lef -library $lef_file
set sink_master [$db findMaster TOP_IR_SINK]
if {$sink_master eq "NULL"} { fail "the sink master was not read" }

# ----------------------------------------------------------------------------
# Where each partition draws its power
# ----------------------------------------------------------------------------

# Instance outlines of a partition's DEF, in um from its die's lower left:
# {x0 y0 x1 y1} by name.
proc def_centres {def_file} {
  global db
  if {![file readable $def_file]} { fail "no partition DEF $def_file" }
  set channel [open $def_file]
  set text [read $channel]
  close $channel
  if {![regexp {\nUNITS DISTANCE MICRONS (\d+) ;} $text -> units]} { fail "$def_file has no UNITS" }
  if {![regexp {\nDIEAREA \( (-?\d+) (-?\d+) \)} $text -> die_x die_y]} { fail "$def_file has no DIEAREA" }
  set start [string first "\nCOMPONENTS " $text]
  set end [string first "\nEND COMPONENTS" $text]
  if {$start < 0 || $end < 0} { fail "$def_file has no COMPONENTS section" }
  set centres {}
  set sizes {}
  foreach record [split [string range $text $start $end] ";"] {
    if {![regexp {^\s*-\s+(\S+)\s+(\S+)} $record -> name master_name]} continue
    if {![regexp {\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $record -> x y orient]} {
      fail "$def_file: $name is not placed"
    }
    if {![dict exists $sizes $master_name]} {
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} { fail "$def_file: master $master_name of $name is not in the top's database" }
      dict set sizes $master_name [list [$master getWidth] [$master getHeight]]
    }
    lassign [dict get $sizes $master_name] width height
    if {$orient in {E W FE FW}} { lassign [list $height $width] width height }
    dict set centres [string map {\\ {}} $name] \
      [list [expr {double($x - $die_x) / $units}] [expr {double($y - $die_y) / $units}] \
            [expr {double($x - $die_x + $width) / $units}] [expr {double($y - $die_y + $height) / $units}]]
  }
  return $centres
}

# Each instance's power, in W, from a sign-off run's power/instances.tsv,
# with the macro power that sign-off adds to each copy of a listed macro
# (IR_MACRO_MW), which the table leaves out.
proc instance_powers {tsv_file} {
  global macro_mw
  if {![file readable $tsv_file]} { fail "no instance powers $tsv_file" }
  set channel [open $tsv_file]
  gets $channel header
  if {[lrange [split $header \t] 0 5] ne {instance cell internal_w switching_w leakage_w total_w}} {
    fail "$tsv_file: unknown header $header"
  }
  set powers {}
  while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
      fail "unparsed line in $tsv_file: $line"
    }
    set watts [lindex $fields 5]
    set cell [lindex $fields 1]
    if {[dict exists $macro_mw $cell]} {
      set watts [expr {$watts + 1e-3 * [dict get $macro_mw $cell]}]
      dict incr macro_count $cell
    }
    dict set powers [lindex $fields 0] $watts
  }
  close $channel
  if {[info exists macro_count]} {
    dict for {cell count} $macro_count {
      puts [format "top_ir: %s plus %.2f mW on each of %d %s" $tsv_file [dict get $macro_mw $cell] $count $cell]
      dict set ::macro_seen $cell 1
    }
  }
  return $powers
}

# Shares of a partition master's power for each draw point (index into the
# list of points in the master's own frame, in um). An instance that covers
# draw points, such as a register file under the straps, draws its power
# through them in equal parts, as its own supply pins meet the partition's
# grid over its whole outline; any other instance draws it at the point
# nearest its centre.
proc point_shares {master_name points} {
  global draws
  if {![dict exists $draws $master_name]} { fail "IR_DRAWS names no DEF and powers for $master_name" }
  lassign [dict get $draws $master_name] def_file tsv_file
  set centres [def_centres $def_file]
  set powers [instance_powers $tsv_file]
  # the points of each strap, in x order at one step: x, y and index
  set rows {}
  set index 0
  foreach point $points {
    lassign $point x y strap
    dict lappend rows $strap [list $x $y $index]
    incr index
  }
  set total 0.0
  set placed 0
  set spread_over 0
  set shares [lrepeat [llength $points] 0.0]
  dict for {name watts} $powers {
    if {![dict exists $centres $name]} { fail "$tsv_file names $name, which $def_file does not place" }
    if {$watts <= 0} continue
    lassign [dict get $centres $name] x0 y0 x1 y1
    set covered {}
    dict for {strap row} $rows {
      if {[lindex $row 0 1] < $y0 || [lindex $row 0 1] > $y1} continue
      foreach entry $row {
        if {[lindex $entry 0] >= $x0 && [lindex $entry 0] <= $x1} { lappend covered [lindex $entry 2] }
      }
    }
    if {[llength $covered]} {
      set part [expr {$watts / [llength $covered]}]
      foreach point_index $covered {
        lset shares $point_index [expr {[lindex $shares $point_index] + $part}]
      }
      set total [expr {$total + $watts}]
      incr placed
      incr spread_over
      continue
    }
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    set best -1
    set best_distance 0.0
    dict for {strap row} $rows {
      set first [lindex $row 0 0]
      set count [llength $row]
      set pitch [expr {$count > 1 ? [lindex $row 1 0] - $first : 1.0}]
      set k [expr {min(max(round(($x - $first) / $pitch), 0), $count - 1)}]
      lassign [lindex $row $k] point_x row_y point_index
      set distance [expr {hypot($point_x - $x, $row_y - $y)}]
      if {$best < 0 || $distance < $best_distance} {
        set best $point_index
        set best_distance $distance
      }
    }
    lset shares $best [expr {[lindex $shares $best] + $watts}]
    set total [expr {$total + $watts}]
    incr placed
  }
  if {$total <= 0} { fail "partition $master_name has no instance power in $tsv_file" }
  puts [format "top_ir: %s %.2f mW of %d instances in its own run (%s), %d of them over draw points" \
          $master_name [expr {$total * 1e3}] $placed $tsv_file $spread_over]
  return [lmap share $shares { expr {$share / $total} }]
}

set macro_mw [expr {[info exists ::env(IR_MACRO_MW)] ? $::env(IR_MACRO_MW) : {}}]
if {[llength $macro_mw] % 2 != 0} { fail "IR_MACRO_MW is not MASTER MW pairs" }
set macro_seen {}

set draws {}
if {$spread eq "weighted"} {
  if {![info exists ::env(IR_DRAWS)] || [llength $::env(IR_DRAWS)] % 3 != 0 || [llength $::env(IR_DRAWS)] == 0} {
    fail "IR_DRAWS is not MASTER DEF TSV for each partition"
  }
  foreach {master_name def_file tsv_file} $::env(IR_DRAWS) {
    dict set draws $master_name [list $def_file $tsv_file]
  }
}
set shares_by_master {}

set powers {}
dict for {name watts} $::so::watts { dict set powers $name $watts }
set sinks 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {![dict exists $powers $name]} { fail "no power for partition $name" }
  set watts [dict get $powers $name]
  dict set powers $name 0.0

  # the partition's long M6 straps of this net, in top coordinates
  set straps {}
  set origin [$inst getBBox]
  set height [[$inst getMaster] getHeight]
  set orient [$inst getOrient]
  if {$orient ni {R0 MX}} { fail "partition $name is $orient, not R0 or MX" }
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ne $sig_type} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne $m6} continue
        if {[$box getDX] < 10 * $micron} continue
        set y0 [$box yMin]
        set y1 [$box yMax]
        if {$orient eq "MX"} { lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1 }
        lappend straps [list [expr {[$origin xMin] + [$box xMin]}] [expr {[$origin yMin] + $y0}] \
                             [expr {[$origin xMin] + [$box xMax]}] [expr {[$origin yMin] + $y1}]]
      }
    }
  }
  if {[llength $straps] == 0} { fail "partition $name has no $net_name straps on M6" }

  set points {}
  set point_straps {}
  set strap_index 0
  foreach strap $straps {
    lassign $strap x0 y0 x1 y1
    set y [expr {($y0 + $y1) / 2}]
    if {$step <= 0} {
      lappend points [list [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2}] $y]
      lappend point_straps $strap_index
    } else {
      set pitch [expr {round($step * $micron)}]
      for {set x [expr {$x0 + $pitch / 2}]} {$x < $x1} {incr x $pitch} {
        lappend points [list $x $y]
        lappend point_straps $strap_index
      }
    }
    incr strap_index
  }
  if {$spread eq "weighted"} {
    # the points in the master's own frame, the same for every copy
    set master_name [[$inst getMaster] getName]
    if {![dict exists $shares_by_master $master_name]} {
      set local {}
      foreach point $points strap $point_straps {
        lassign $point x y
        set y [expr {$y - [$origin yMin]}]
        if {$orient eq "MX"} { set y [expr {$height - $y}] }
        lappend local [list [expr {double($x - [$origin xMin]) / $micron}] [expr {double($y) / $micron}] $strap]
      }
      dict set shares_by_master $master_name [point_shares $master_name $local]
    }
    set shares [dict get $shares_by_master $master_name]
    if {[llength $shares] != [llength $points]} { fail "partition $name has other straps than its master's first copy" }
  } else {
    set shares [lrepeat [llength $points] [expr {1.0 / [llength $points]}]]
  }
  set largest 0.0
  foreach point $points share $shares {
    set largest [expr {max($largest, $share)}]
    if {$share <= 0} continue
    set sink [odb::dbInst_create $block $sink_master "top_ir_sink_$sinks"]
    $sink setLocation {*}$point
    $sink setPlacementStatus FIRM
    [$sink findITerm $net_name] connect $net
    dict set powers "top_ir_sink_$sinks" [expr {$watts * $share}]
    incr sinks
  }
  puts [format "top_ir: %s %.2f mW drawn %s at %d points on %d straps, at most %.2f%% at one point" $name \
          [expr {$watts * 1e3}] [expr {$spread eq "weighted" ? "by its instances' power" : "in equal parts"}] \
          [llength $points] [llength $straps] [expr {100.0 * $largest}]]
}

foreach cell [dict keys $macro_mw] {
  if {$spread eq "weighted" && ![dict exists $macro_seen $cell]} {
    fail "IR_MACRO_MW names $cell, which no partition's instance powers hold"
  }
}

foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $powers $name]} {
    psm::set_inst_power $inst [sta::cmd_scene] [dict get $powers $name]
  }
}

# ----------------------------------------------------------------------------
# Feed points and solve
# ----------------------------------------------------------------------------

# The net's pins become plain wires, and the feed points become its pins.
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $pin
  }
}
set port [lindex [$net getBTerms] 0]
if {$port eq ""} { set port [odb::dbBTerm_create $net top_ir_source] }
set pin [odb::dbBPin_create $port]
foreach point $::so::sources { odb::dbBox_create $pin [$tech findLayer [lindex $point 0]] {*}[lindex $point 1] }
$pin setPlacementStatus FIRM

set voltages $::env(IR_OUT)/$net_name.voltage.csv
file delete $voltages
analyze_power_grid -net $net_name -voltage_file $voltages

# ----------------------------------------------------------------------------
# Worst drop
# ----------------------------------------------------------------------------
if {![file readable $voltages]} { fail "the solver wrote no voltages" }
set source [open $voltages]
gets $source header
set worst -1.0
set where ""
set rows 0
while {[gets $source line] >= 0} {
  set fields [split $line ,]
  if {[llength $fields] != 6} { fail "unparsed line in $voltages: $line" }
  lassign $fields inst term layer x y volts
  set drop [expr {$sig_type eq "POWER" ? $::so::volts - $volts : $volts}]
  if {$drop > $worst} {
    set worst $drop
    set where "$inst/$term ($x, $y)"
  }
  incr rows
}
close $source
if {$rows == 0} { fail "no pin in $voltages" }
set percent [expr {100.0 * $worst / $::so::volts}]
set verdict [expr {$percent <= $limit ? "PASS" : "FAIL"}]
puts [format "top_ir: %s %s worst drop %.3f%% (%.2f mV) at %s over %d pins, %d draw points, %s, step %.3f um, limit %.1f%%" \
        $verdict $net_name $percent [expr {$worst * 1e3}] $where $rows $sinks $spread $step $limit]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
