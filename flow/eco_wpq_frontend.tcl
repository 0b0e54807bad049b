# ============================================================================
# eco_wpq_frontend.tcl : front-end edits after routing
# ============================================================================

# The tree stage repairs hold to 5 ps and global routing only misses worse
# than 20 ps, so the last hold misses on the port paths and shift hops are
# repaired on the routed front end. Routing detours left one 107-load net
# with 370 ps of slew at its far pins (limit 320 ps), which also cost the
# clock-gate enables behind it 40 ps of setup at SS.
eco_repair -design 1 -setup 10 -hold 3 -percent 5
