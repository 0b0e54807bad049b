# ============================================================================
# wpq_frontend_shift.sdc : front-end partition, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -hold  8  [get_clocks clk_core]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Shift mode: scan flops take their scan inputs and every clock gate is
# open, which is how the tester runs the chains.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# ----------------------------------------------------------------------------
# Boundary budgets on clk_core
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# Functional pins keep their functional budget: the other partition's 40%
# of the core period and the top's 20% lie outside.
set budget 706

# reset station
set reset_in [get_ports rst_core_n]

# host stations
set host_in  [get_ports {hs_valid hs_first hs_data hs_be hs_addr hs_tag}]
set host_out [get_ports {hs_credit hs_cpl_valid hs_cpl_tag hs_hold}]

# bank write ports and entry credits
set write_out [get_ports {bk_wr_valid bk_wr_first bk_wr_src bk_wr_addr bk_wr_data bk_wr_be}]
set credit_in [get_ports {bk_cr_free bk_cr_merge}]

# bank drain ports
set drain_in  [get_ports {bk_dr_valid bk_dr_addr bk_dr_data bk_dr_mask bk_empty}]
set drain_out [get_ports bk_dr_credit]

# media stations
set media_in  [get_ports {ms_credit st_empty}]
set media_out [get_ports {ms_valid ms_addr ms_data ms_mask}]

# flush and configuration
set control_in  [get_ports {fl_req cf_hash_req cf_hash_sel cf_flush_req cf_apb_rst}]
set control_out [get_ports {fl_done cf_hash_ack cf_flush_done fe_empty}]

foreach group [list $reset_in $host_in $credit_in $drain_in $media_in $control_in] {
  set_input_delay {*}$outside -max $budget $group
  set_input_delay {*}$outside -min 0       $group
}
foreach group [list $host_out $write_out $drain_out $media_out $control_out] {
  set_output_delay {*}$outside -max $budget $group
  set_output_delay {*}$outside -min 0       $group
}

# ----------------------------------------------------------------------------
# Scan chains on clk_core
# ----------------------------------------------------------------------------
set scan_budget 4000

set_input_delay  {*}$outside -max $scan_budget [get_ports scan_in]
set_input_delay  {*}$outside -min 0            [get_ports scan_in]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out]
set_output_delay {*}$outside -min 0            [get_ports scan_out]
