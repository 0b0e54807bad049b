# ============================================================================
# eco_wpq_top.tcl : top edits after routing
# ============================================================================

# Hold into the front end's pins and along the shift hops is repaired on the
# routed and extracted top, against the partitions' final views. The margin
# covers the difference between this session's extraction and sign-off's.
# The routed top also left two nets over the slew limit on this session's
# extraction (run 14), so slew and capacitance are repaired first.
eco_repair -design 1 -hold 5 -percent 5
