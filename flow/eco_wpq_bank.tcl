# ============================================================================
# eco_wpq_bank.tcl : bank edits after routing
# ============================================================================

# The macro subtree's root and one of its leaves share a site by the north
# edge, and the two BUFx12f drew 1.52% of static drop from one rail segment
# (limit 1%). The root moves two M5 strap pitches west and eight rows south.
eco_move clkmacro_0_root -10.368 -2.160
