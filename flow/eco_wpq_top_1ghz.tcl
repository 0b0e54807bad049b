# ============================================================================
# eco_wpq_top_1ghz.tcl : top edits after routing, 1.0 GHz grade
# ============================================================================

# The 850 MHz top's hold repair (flow/eco_wpq_top.tcl), with the same
# early derate of 0.95 / 1.05 on the partitions' view arcs, whose
# clock-to-output is the late one, and setup as well:
# on the grade's routed top (run 24) media_wr_ready[1] reached the media
# station's write pointer at -9.0 ps of setup at SS, and a clock-gate enable
# behind it at -3.3 ps, where 850 MHz left 176 ps more inside the top.
# The resizer's buffer removal crashed on this top (signal 11 in
# estimateSlewsAfterBufferRemoval, after makeBufferedNet failed for the
# driver _36469_/Y, run 24), so the setup repair keeps every buffer.
set_timing_derate -early -cell_delay [expr {0.95 / 1.05}] [get_lib_cells {*/wpq_bank */wpq_frontend}]
eco_repair -design 1 -setup 20 -setup_options {-skip_buffer_removal} -hold 12 -percent 5
