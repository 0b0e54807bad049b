# ============================================================================
# eco_wpq_bank.tcl : bank edits after routing
# ============================================================================

# With the middle pins 2.6 um west (run 17), a placement buffer's net of 69
# loads came out of routing at 0.367 ns of slew at SS, over the 0.32 ns
# limit, so slew and capacitance are repaired on the routed wires.
#
# Hold is repaired on the routed wires too, to 10 ps. The tree stage repairs
# it to 10 ps on the placement, and with the macros clocked about 95 ps
# ahead of the flops at SS (cts.tcl) routing left +0.2 ps at SS, on the
# register files' read data into the drain registers, and +0.9 ps at FF,
# on a write input to its port register (run 31), against the 4 to 6 ps by
# which flat timing reads hold worse inside a block. The reroute of every
# net after the repair takes a few picoseconds of that back.
eco_repair -design 1 -hold 10 -percent 5
