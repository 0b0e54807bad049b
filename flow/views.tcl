# ============================================================================
# views.tcl : partition abstract and timing model, one corner
# ============================================================================

set level  $::env(LEVEL)
set out    [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "build/$level"}]
set corner $::env(VIEW_CORNER)
read_db $::env(VIEW_IN)

# ----------------------------------------------------------------------------
# Liberty of this corner only
# ----------------------------------------------------------------------------

# With several corners loaded, every model gets the slow clock-to-output,
# which hides hold at the top. Each corner has its own session.
suppress_message STA 1212
set corner_libs [dict get {SS WC_LIBS FF BC_LIBS TT TC_LIBS} $corner]
foreach lib [concat $::env($corner_libs) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
source $::env(PLATFORM_DIR)/setRC.tcl

# ----------------------------------------------------------------------------
# Constraints without driving cells
# ----------------------------------------------------------------------------

# write_timing_model counts the driving cell of the clock port into every
# arc (25 ps), so the model is written from a copy of the functional SDC
# without set_driving_cell. The top supplies its own drivers.
set source [open $::env(SDC_FUNC)]
set text [read $source]
close $source
set copy [open $out/views_$corner.sdc w]
foreach line [split $text \n] {
  if {![regexp {^\s*set_driving_cell\y} $line]} {
    puts $copy $line
  }
}
close $copy
set ::clock_tree_built [expr {[info exists ::env(VIEW_CLOCKED)] && $::env(VIEW_CLOCKED)}]
read_sdc $out/views_$corner.sdc

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

if {[info exists ::env(VIEW_SPEF)]} {
  read_spef $::env(VIEW_SPEF)
} else {
  estimate_parasitics -placement
}
write_timing_model -library_name ${level}_$corner -cell_name $level $out/${level}_$corner.lib

# The abstract blocks every layer that the partition uses over its whole
# area, so the top routes only M7 across it. write_abstract_lef lets that
# obstruction cover the signal pins as well, so it is cut back to the core.
# Outside the core the partition holds nothing but its pins and the ends of
# its M6 supply pins. The M6 obstruction is left out: the global router
# derates the layer above a block's highest obstruction, which would close
# M7 over the partitions, so the top's floorplan puts the same M6
# obstruction over each partition as a routing obstruction of its own.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/$level.lef.part
  set block  [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set core   [$block getCoreArea]
  set limits [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {
    expr {double($value) / $micron}
  }]
  lassign $limits core_x0 core_y0 core_x1 core_y1

  set source [open $out/$level.lef.part]
  set lines [split [read $source] \n]
  close $source
  set target [open $out/$level.lef w]
  set in_obs 0
  set skip 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
      set in_obs 0
    }
    if {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      set skip [expr {$layer eq "M6"}]
    }
    if {$in_obs && $skip} continue
    if {$in_obs && [regexp {^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(\s*;.*)$} $line -> head x0 y0 x1 y1 tail]} {
      set line [format "%s%.3f %.3f %.3f %.3f%s" $head [expr {max($x0, $core_x0)}] [expr {max($y0, $core_y0)}] \
                  [expr {min($x1, $core_x1)}] [expr {min($y1, $core_y1)}] $tail]
    }
    puts $target $line
  }
  close $target
  file delete $out/$level.lef.part
}
