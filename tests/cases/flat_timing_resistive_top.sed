# ============================================================================
# flat_timing_resistive_top.sed : top parasitics with every resistor raised
# ============================================================================
# Each resistor becomes 100000 resistance units, which delays the top's clock
# tree far beyond the insertion cap whether or not the names are mapped.
/^\*RES/,/^\*END/s/^\([0-9][0-9]* [^ ][^ ]* [^ ][^ ]* \)[^ ][^ ]* *$/\1100000/
