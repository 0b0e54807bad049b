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
# area, so the top routes only M7 across it. The partition's own router runs
# pin-access wires in the band between its core and its edge, so the routing
# layers stay blocked there too, except for a window around each signal pin
# on that layer, through which the top reaches the pin from outside
# (partition_band.tcl). The implant layers are cut back to the core. The M6
# obstruction is left out: the global router derates the layer above a
# block's highest obstruction, which would close M7 over the partitions, so
# the top's floorplan puts the same M6 obstruction over each partition as a
# routing obstruction of its own.
if {$corner eq "SS"} {
  source flow/partition_band.tcl
  write_abstract_lef -bloat_occupied_layers $out/$level.lef.part
  set block  [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set core   [$block getCoreArea]
  set die    [$block getDieArea]
  set limits [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {
    expr {double($value) / $micron}
  }]
  lassign $limits core_x0 core_y0 core_x1 core_y1

  # signal pins on each layer, in the block's own coordinates
  set pins {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict lappend pins [[$box getTechLayer] getName] \
          [list [expr {[$box xMin] - [$die xMin]}] [expr {[$box yMin] - [$die yMin]}] \
                [expr {[$box xMax] - [$die xMin]}] [expr {[$box yMax] - [$die yMin]}]]
      }
    }
  }
  # the end-of-line and wide-metal spacing of M4 to M6 beyond a pin's end
  set depth_halo [expr {round(0.072 * $micron)}]

  set source [open $out/$level.lef.part]
  set lines [split [read $source] \n]
  close $source
  set target [open $out/$level.lef w]
  set in_obs 0
  set skip 0
  set routing 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
      set in_obs 0
    }
    if {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      set skip [expr {$layer eq "M6"}]
      set tech_layer [[ord::get_db_tech] findLayer $layer]
      set routing [expr {$tech_layer ne "NULL" && [$tech_layer getType] eq "ROUTING"}]
      if {$routing && !$skip} {
        puts $target [format "    LAYER %s DESIGNRULEWIDTH %.3f ;" $layer [expr {double([$tech_layer getWidth]) / $micron}]]
        set layer_pins [expr {[dict exists $pins $layer] ? [dict get $pins $layer] : {}}]
        foreach box [band_obstructions [$die dx] [$die dy] $layer_pins [$tech_layer getSpacing] $depth_halo] {
          puts $target [format "     RECT  %.3f %.3f %.3f %.3f ;" \
                          {*}[lmap value $box { expr {double($value) / $micron} }]]
        }
        continue
      }
    }
    if {$in_obs && ($skip || $routing) && ![regexp {^\s*END\s*$} $line]} continue
    if {$in_obs && [regexp {^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(\s*;.*)$} $line -> head x0 y0 x1 y1 tail]} {
      set line [format "%s%.3f %.3f %.3f %.3f%s" $head [expr {max($x0, $core_x0)}] [expr {max($y0, $core_y0)}] \
                  [expr {min($x1, $core_x1)}] [expr {min($y1, $core_y1)}] $tail]
    }
    puts $target $line
  }
  close $target
  file delete $out/$level.lef.part
}
