# ============================================================================
# wpq_bank_func.sdc : bank partition, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
create_clock -name clk_core -period 1176 [get_ports clk_core]
set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -hold  8  [get_clocks clk_core]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Functional mode: scan shift is off, so clock gates and scan flops take
# their functional inputs.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The register file has a typical view only, so its arcs take twice the
# derate of the cells.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeregfile_64x64]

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

# The other partition's 40% of the period and the top's 20% lie outside.
set budget 706

# reset station
set reset_in [get_ports rst_core_n]

# write beats from the crossbar
set write_in [get_ports {wr_valid wr_first wr_src wr_addr wr_data wr_be}]

# entry credits
set credit_out [get_ports {cr_free cr_merge}]

# drained lines and their credit
set drain_out [get_ports {dr_valid dr_addr dr_data dr_mask empty}]
set drain_in  [get_ports dr_credit]

# scan, timed like the functional pins
set scan_in  [get_ports scan_in]
set scan_out [get_ports scan_out]

foreach group [list $reset_in $write_in $drain_in $scan_in] {
  set_input_delay {*}$outside -max $budget $group
  set_input_delay {*}$outside -min 0       $group
}
foreach group [list $credit_out $drain_out $scan_out] {
  set_output_delay {*}$outside -max $budget $group
  set_output_delay {*}$outside -min 0       $group
}
