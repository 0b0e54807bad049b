# ============================================================================
# eco_wpq_top.tcl : top edits after routing
# ============================================================================

# Hold into the front end's pins and along the shift hops is repaired on the
# routed and extracted top, against the partitions' final views.
#
# A partition's view is written from its own constraints, whose derate
# (early 0.95, late 1.05) is in force in that session, and the model keeps
# the late arrival of each output: its clock-to-output arcs are the late
# ones, 1.05 times the un-derated delay, in every corner's view. The top's
# own early derate of 0.95 on those arcs then gives 0.9975 times the
# un-derated delay where the partition's netlist gives 0.95 times it, so hold
# against the views reads about 5% of the partition's clock-to-output
# better than flat timing (run 28: u_frontend's ms_mask[50] at 191.8 ps
# against 183.0 ps, and flat hold at -0.1 ps where the views read +8.2 ps).
# The repair reads the partitions' arcs with an early derate of 0.95 / 1.05,
# so that their early arrivals are those of their netlists. The margin of
# 12 ps then covers the reroute after the repair (run 28: 12.0 ps before,
# 8.2 ps after) and the hold inside a partition that reads worse in the
# whole netlist than alone.
set_timing_derate -early -cell_delay [expr {0.95 / 1.05}] [get_lib_cells {*/wpq_bank */wpq_frontend}]

# The routed top also left two nets over the slew limit on this session's
# extraction (run 14), so slew and capacitance are repaired first.
eco_repair -design 1 -hold 12 -percent 5
