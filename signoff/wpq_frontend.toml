# ============================================================================
# wpq_frontend.toml : sign-off configuration of the front-end partition
# ============================================================================

include = "signoff/wpq_frontend.limits.toml"
design  = "designs/wpq_frontend.json"
patience = 10                      # the audit of 6,402 ports ran past 60 minutes at 3

[files]
synth = "build/wpq_frontend/1_synth.v"
odb   = "build/wpq_frontend/final.odb"
gds   = "build/wpq_frontend/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/wpq_frontend_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/wpq_frontend_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Outside every pin lie the other partition's 40% of the core period and the
# top's 20% (0.706 ns). In shift mode the scan pins take 4 ns of the 10 ns.
[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.706]
output_ns = [0.0, 0.706]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after synthesis and the chains are stitched by location after placement"
