# ============================================================================
# check_floorplan_bad_bank.tcl : bank database that breaks the floorplan
# ============================================================================

# Takes the bank placed by the flow and breaks three of its floorplan rules:
# the eastmost macro turned MY (pins facing east), the clock pin moved to
# the north edge and the middle macro pushed 4 um east, which opens a
# channel of over 12 um. The floorplan check must fail on the result.
read_db $::env(BAD_IN)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    lappend macros $inst
  }
}
set macros [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros]
foreach {index orient shift} {8 MY 0 4 R0 4} {
  set inst [lindex $macros $index]
  set box [$inst getBBox]
  set x [expr {[$box xMin] + $shift * $micron}]
  set y [$box yMin]
  $inst setPlacementStatus PLACED
  $inst setOrient $orient
  $inst setLocation $x $y
  set moved [$inst getBBox]
  $inst setLocation [expr {2 * $x - [$moved xMin]}] [expr {2 * $y - [$moved yMin]}]
}

set die [$block getDieArea]
place_pin -pin_name clk_core -layer M5 -location [list 100.0 [expr {double([$die yMax]) / $micron - 0.192}]] \
  -pin_size {0.024 0.384} -force_to_die_boundary

write_db $::env(BAD_OUT)
