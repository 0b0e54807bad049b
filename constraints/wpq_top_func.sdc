# ============================================================================
# wpq_top_func.sdc : top level, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk_core -period 1176  [get_ports clk_core]
create_clock -name clk_apb  -period 10000 [get_ports clk_apb]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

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

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# ----------------------------------------------------------------------------
# Host ports on clk_core
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set apb_outside  [at_mean_arrival clk_apb]

set host_in  [get_ports {host_wr_valid host_wr_data host_wr_be host_wr_addr host_wr_tag}]
set host_out [get_ports {host_wr_ready host_cpl_valid host_cpl_tag}]

set_input_delay  {*}$core_outside -max 470 $host_in
set_input_delay  {*}$core_outside -min 0   $host_in
set_output_delay {*}$core_outside -max 470 $host_out
set_output_delay {*}$core_outside -min 0   $host_out

# ----------------------------------------------------------------------------
# Media ports on clk_core
# ----------------------------------------------------------------------------
set media_in  [get_ports media_wr_ready]
set media_out [get_ports {media_wr_valid media_wr_data media_wr_mask media_wr_addr}]

set_input_delay  {*}$core_outside -max 590 $media_in
set_input_delay  {*}$core_outside -min 0   $media_in
set_output_delay {*}$core_outside -max 640 $media_out
set_output_delay {*}$core_outside -min 0   $media_out

# ----------------------------------------------------------------------------
# Flush sideband on clk_core
# ----------------------------------------------------------------------------
set_input_delay  {*}$core_outside -max 530 [get_ports flush_req]
set_input_delay  {*}$core_outside -min 0   [get_ports flush_req]
set_output_delay {*}$core_outside -max 530 [get_ports flush_done]
set_output_delay {*}$core_outside -min 0   [get_ports flush_done]

# ----------------------------------------------------------------------------
# APB on clk_apb
# ----------------------------------------------------------------------------
set apb_in  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata}]
set apb_out [get_ports {apb_prdata apb_pready apb_pslverr}]

set_input_delay  {*}$apb_outside -max 4500 $apb_in
set_input_delay  {*}$apb_outside -min 0    $apb_in
set_output_delay {*}$apb_outside -max 4500 $apb_out
set_output_delay {*}$apb_outside -min 0    $apb_out

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
# Chains 0 to 10 run on clk_core and chain 11 on clk_apb. Without scan_en
# they are functional paths between flops and the pins, timed as host pins.
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
                              scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
                              scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set apb_scan_in   [get_ports {scan_in[11]}]
set apb_scan_out  [get_ports {scan_out[11]}]

set_input_delay  {*}$core_outside -max 470  $core_scan_in
set_input_delay  {*}$core_outside -min 0    $core_scan_in
set_output_delay {*}$core_outside -max 470  $core_scan_out
set_output_delay {*}$core_outside -min 0    $core_scan_out
set_input_delay  {*}$apb_outside  -max 4500 $apb_scan_in
set_input_delay  {*}$apb_outside  -min 0    $apb_scan_in
set_output_delay {*}$apb_outside  -max 4500 $apb_scan_out
set_output_delay {*}$apb_outside  -min 0    $apb_scan_out

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
# Both resets are asserted asynchronously and only reach reset
# synchronizers, so each is bounded at one core period with no hold check.
set_max_delay 1176 -ignore_clock_latency -from [get_ports {rst_core_n rst_apb_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_apb_n}]

# ----------------------------------------------------------------------------
# Crossings between clk_core and clk_apb
# ----------------------------------------------------------------------------
# The clocks are asynchronous. Every crossing ends in a synchronizer or is
# held data qualified by one, so it is bounded at one core period and its
# hold check is dropped.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_apb]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk_apb] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_apb]
set_false_path -hold -from [get_clocks clk_apb] -to [get_clocks clk_core]
