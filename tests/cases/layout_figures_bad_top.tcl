# ============================================================================
# layout_figures_bad_top.tcl : top database that breaks the layout figures
# ============================================================================

# Takes the top as the flow left it and breaks three of its targets: every
# logic cell of its own swapped to its SLVT twin, u_bank0 moved 4.32 um north
# (a channel of 12.96 um to u_bank1), and u_bank3 unplaced.
read_db $::env(BAD_IN)
set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set db     [ord::get_db]

set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || ![regsub {_L$} [$master getName] _SL twin_name]} continue
  set twin [$db findMaster $twin_name]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
puts "bad top: $swapped cells swapped to SLVT"

set bank0 [$block findInst u_bank0]
lassign [$bank0 getLocation] x y
$bank0 setPlacementStatus PLACED
$bank0 setLocation $x [expr {$y + round(4.32 * $micron)}]

[$block findInst u_bank3] setPlacementStatus NONE

write_db $::env(BAD_OUT)
