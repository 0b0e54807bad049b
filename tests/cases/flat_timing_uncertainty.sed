# ============================================================================
# flat_timing_uncertainty.sed : top constraints with a period of uncertainty
# ============================================================================
s/^set_clock_uncertainty -setup 35 /set_clock_uncertainty -setup 1176 /
s/^set_clock_uncertainty -hold  8  /set_clock_uncertainty -hold  1176 /
