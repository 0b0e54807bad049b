# ============================================================================
# views.tcl : partition abstract and timing model, one corner
# ============================================================================

set level  $::env(LEVEL)
set out    build/$level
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
# area, so the top routes only M7 across it.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/$level.lef
}
