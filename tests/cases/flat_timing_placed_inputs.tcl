# ============================================================================
# flat_timing_placed_inputs.tcl : flat timing inputs from a placed level
# ============================================================================

# Writes a level's netlist and estimated parasitics in the folder layout of a
# sign-off run, so the flat timing script and its bad-input cases can run
# before any level is routed. The same estimate serves both corners.
set level $::env(LEVEL)
set out   $::env(PLACED_OUT)
read_db $::env(PLACED_ODB)

# ----------------------------------------------------------------------------
# Views and wire model
# ----------------------------------------------------------------------------

suppress_message STA 1212
set block_libs [expr {[info exists ::env(BLOCK_LIBS)] ? $::env(BLOCK_LIBS) : ""}]
foreach lib [concat $::env(WC_LIBS) $::env(MACRO_LIBS) $block_libs] {
  read_liberty $lib
}
source $::env(PLATFORM_DIR)/setRC.tcl

# ----------------------------------------------------------------------------
# Netlist without physical cells
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
    }
    if {$signals == 0} { lappend physical [$master getName] }
  }
}
file mkdir $out/layout $out/parasitics
write_verilog -remove_cells $physical $out/layout/final.v

# ----------------------------------------------------------------------------
# Parasitics from placement
# ----------------------------------------------------------------------------

estimate_parasitics -placement -spef_file $out/parasitics/SS.spef
file copy -force $out/parasitics/SS.spef $out/parasitics/FF.spef
puts "placed inputs: $level written to $out"
