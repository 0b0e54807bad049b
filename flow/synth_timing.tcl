# ============================================================================
# synth_timing.tcl : slow-corner timing of a synthesized netlist
# ============================================================================

set level $::env(LEVEL)
suppress_msg 1212

# ----------------------------------------------------------------------------
# Views and netlist
# ----------------------------------------------------------------------------
foreach lib [concat $::env(WC_LIBS) $::env(MACRO_LIBS) $::env(BLOCK_LIBS)] {
  read_liberty $lib
}
read_verilog build/$level/1_synth.v
link_design $level

# ----------------------------------------------------------------------------
# Functional mode, ideal clocks and no wires
# ----------------------------------------------------------------------------
read_sdc constraints/${level}_func.sdc
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks

report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 1 -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
