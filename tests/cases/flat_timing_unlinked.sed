# ============================================================================
# flat_timing_unlinked.sed : top netlist whose third bank names no module
# ============================================================================
s/^ wpq_bank u_bank2 (/ wpq_bank_unknown u_bank2 (/
