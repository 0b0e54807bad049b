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
# is drawn from its supply straps at a step of IR_STEP um along each strap,
# in equal parts, the way its own cells draw it through its own grid. The
# partition's own drop, from its own sign-off run, comes on top and is
# reported beside this figure.
#
# Environment
#   IR_NET    VDD or VSS
#   IR_SETUP  the sign-off run's ir/NET.tcl
#   IR_ODB    the top's final database
#   IR_OUT    folder for the voltage and current files
#   IR_STEP   um between draw points along a strap (default 5.184); a step
#             of 0 puts each partition's power at one point per strap at its
#             centre, as the sign-off analysis does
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
  foreach strap $straps {
    lassign $strap x0 y0 x1 y1
    set y [expr {($y0 + $y1) / 2}]
    if {$step <= 0} {
      lappend points [list [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2}] $y]
    } else {
      set pitch [expr {round($step * $micron)}]
      for {set x [expr {$x0 + $pitch / 2}]} {$x < $x1} {incr x $pitch} {
        lappend points [list $x $y]
      }
    }
  }
  set share [expr {$watts / [llength $points]}]
  foreach point $points {
    set sink [odb::dbInst_create $block $sink_master "top_ir_sink_$sinks"]
    $sink setLocation {*}$point
    $sink setPlacementStatus FIRM
    [$sink findITerm $net_name] connect $net
    dict set powers "top_ir_sink_$sinks" $share
    incr sinks
  }
  puts [format "top_ir: %s %.2f mW drawn at %d points on %d straps" $name [expr {$watts * 1e3}] \
          [llength $points] [llength $straps]]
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
puts [format "top_ir: %s %s worst drop %.3f%% (%.2f mV) at %s over %d pins, %d draw points, step %.3f um, limit %.1f%%" \
        $verdict $net_name $percent [expr {$worst * 1e3}] $where $rows $sinks $step $limit]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
