# ============================================================================
# eco_merge_slack_period.sed : bank constraints at half the clock period
# ============================================================================
s/^create_clock -name clk_core -period 1176 /create_clock -name clk_core -period 588 /
