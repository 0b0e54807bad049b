# ============================================================================
# route.tcl : global and detailed routing
# ============================================================================

set step $::env(ROUTE_STEP)
read_db $::env(ROUTE_IN)

# ============================================================================
# Detailed route
# ============================================================================

if {$step eq "detail"} {
  source flow/layout_setup.tcl
  layout_stage_begin detailed_route
  set_signal_layers
  set_thread_count $::env(ROUTE_THREADS)
  route_detailed $out/7_route_drc.rpt
  write_db $out/7_route.odb

  set violations 0
  if {[file exists $out/7_route_drc.rpt]} {
    set channel [open $out/7_route_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
  }
  puts "route: $violations router violations"
  layout_stage_end
  exit
}

# ============================================================================
# Global route
# ============================================================================

# Slow views for setup and fast ones for hold, as in the tree stage.
define_corners SS FF
rename read_liberty read_liberty_corner
proc read_liberty {args} {
  read_liberty_corner -corner SS {*}$args
}
source flow/layout_setup.tcl
rename read_liberty {}
rename read_liberty_corner read_liberty
foreach lib [concat $::env(BC_LIBS) $::env(MACRO_LIBS) [string map {_SS.lib _FF.lib} $block_libs]] {
  read_liberty -corner FF $lib
}

set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
unset_case_analysis [get_ports -quiet scan_en]
set_signal_layers
set_thread_count $::env(ROUTE_THREADS)

layout_stage_begin global_route

# A handful of overflows remain where the middle pins meet the dense south
# rows. The detailed router clears them, so global routing goes on.
pin_access
global_route -congestion_report_file $out/7_1_groute_congestion.rpt -verbose -allow_congestion

# ----------------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN) -max_buffer_percent 60

global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $out/7_1_groute_repair_congestion.rpt

check_placement -verbose
global_connect
estimate_parasitics -global_routing
foreach corner {SS FF} {
  set scene [sta::find_scene $corner]
  puts [format "route: global route %s setup worst %.1f ps, hold worst %.1f ps" $corner \
          [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
          [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
write_db $out/7_1_groute.odb
layout_stage_end
