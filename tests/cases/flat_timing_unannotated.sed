# ============================================================================
# flat_timing_unannotated.sed : front-end parasitics missing about a tenth of nets
# ============================================================================
# Drops every net whose name, or whose index in the name map, ends in 0.
/^\*D_NET [^ ]*0_\{0,1\} /,/^\*END/d
