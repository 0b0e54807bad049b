# ============================================================================
# eco_extract.tcl : parasitics of the routed database for the ECO
# ============================================================================

# The extractor's RC data stays attached to the nets, and a detailed route
# in the same session then failed, so the ECO reads this SPEF instead. The
# ECO renames the same nets before reading it.
read_db $::env(ECO_IN)
source flow/layout_setup.tcl
layout_stage_begin eco_extract
puts "eco_extract: [rename_nets_apart] nets renamed apart from instances"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
file delete -force $out/7_route.spef
write_spef $out/7_route.spef
if {![file exists $out/7_route.spef]} {
  error "eco_extract: no parasitics were extracted"
}
layout_stage_end
