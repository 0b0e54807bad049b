# ============================================================================
# eco_wpq_top.tcl : top edits after routing
# ============================================================================

# Hold into the front end's pins and along the shift hops is repaired on the
# routed and extracted top, against the partitions' final views. The margin
# covers the difference between this session's extraction and sign-off's.
eco_hold 5 5
