# ============================================================================
# renew_m6_obstruction.tcl : the top's M6 obstruction over the partitions,
# renewed on a database after its floorplan
# ============================================================================
#
# Destroys every M6 routing obstruction of the top that lies inside a
# partition and places it again as floorplan_top.tcl now does
# (partition_m6_obstructions). Run 14 used it once on its global-route
# database, whose obstruction had been placed with the minimum spacing as
# margin, which the detailed router did not honour; a build from the
# floorplan places the new obstruction from the start.
#   RENEW_IN, RENEW_OUT  databases in and out

read_db $::env(RENEW_IN)
source flow/partition_band.tcl
set block [ord::get_db_block]
set m6 [[ord::get_db_tech] findLayer M6]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend partitions $inst }
}
set removed 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $m6} continue
  foreach inst $partitions {
    set placed [$inst getBBox]
    if {[$box xMin] >= [$placed xMin] && [$box xMax] <= [$placed xMax] &&
        [$box yMin] >= [$placed yMin] && [$box yMax] <= [$placed yMax]} {
      odb::dbObstruction_destroy $obstruction
      incr removed
      break
    }
  }
}
puts "renew_m6_obstruction: removed $removed M6 obstructions"
partition_m6_obstructions $block $partitions
write_db $::env(RENEW_OUT)
