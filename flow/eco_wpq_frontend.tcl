# ============================================================================
# eco_wpq_frontend.tcl : front-end edits after routing
# ============================================================================

# The tree stage repairs hold to 5 ps and global routing only misses worse
# than 20 ps, so the last hold misses on the port paths and shift hops are
# repaired on the routed and extracted front end.
eco_hold 3 5
