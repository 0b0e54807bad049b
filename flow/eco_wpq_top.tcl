# ============================================================================
# eco_wpq_top.tcl : top edits after routing
# ============================================================================

# Hold into the front end's pins and along the shift hops is repaired on the
# routed and extracted top, against the partitions' final views. On the
# run 15 layout, flat timing read the hold slack of the top's endpoints up
# to 9.3 ps below the view-based figure (front-end outputs into the media
# stations), so the margin is 12 ps. The routed top also left two nets over
# the slew limit on this session's extraction (run 14), so slew and
# capacitance are repaired first.
eco_repair -design 1 -hold 12 -percent 5
