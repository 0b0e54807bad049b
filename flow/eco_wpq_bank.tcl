# ============================================================================
# eco_wpq_bank.tcl : bank edits after routing
# ============================================================================

# The macro subtree's root and one of its leaves share a site by the north
# edge, and the two BUFx12f drew 1.52% of static drop from one rail segment
# (limit 1%). The root moves two M5 strap pitches west and eight rows south.
eco_move clkmacro_0_root -10.368 -2.160

# With the middle pins 2.6 um west (run 17), a placement buffer's net of 69
# loads came out of routing at 0.367 ns of slew at SS, over the 0.32 ns
# limit, so slew and capacitance are repaired on the routed wires.
eco_repair -design 1
