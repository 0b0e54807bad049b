# ============================================================================
# mirror.tcl : cell mirroring after the clock tree, in a session of its own
# ============================================================================

# optimize_mirroring in the session that built and repaired the tree gave
# different results from one run to the next on the same database (the
# front end mirrored 23,426 or 23,427 cells), while on a database read from
# its file it gives the same result at any thread count. So the tree stage
# writes its repaired database, and the mirroring runs here on that file.
set level $::env(LEVEL)
read_db $::env(MIRROR_IN)
optimize_mirroring
check_placement -verbose
write_db $::env(MIRROR_OUT)
