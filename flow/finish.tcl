# ============================================================================
# finish.tcl : filler cells and final views
# ============================================================================

read_db $::env(FINISH_IN)
source flow/layout_setup.tcl
layout_stage_begin finish

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Plain fillers only: decap cells placed after routing can break spacing to
# the wires above them.
set fillers {}
foreach vt {L SL} {
  foreach size {FILLER FILLERxp5} {
    lappend fillers ${size}_ASAP7_75t_$vt
  }
}
filler_placement -prefix FILLER_ $fillers
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Net names
# ----------------------------------------------------------------------------

set renamed [rename_nets_apart]
puts "finish: $renamed nets renamed apart from instances"

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

write_db $out/8_final.odb
write_def $out/final.def

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The kit's extraction rules hold one corner, so one SPEF serves every view.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
file delete -force $out/final.spef
write_spef $out/final.spef
if {![file exists $out/final.spef]} {
  error "finish: no parasitics were extracted"
}
write_verilog -remove_cells [list {*}$fillers] $out/final.v

report_utilization final
layout_stage_end
