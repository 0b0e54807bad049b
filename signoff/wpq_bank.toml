# ============================================================================
# wpq_bank.toml : sign-off configuration of the bank partition
# ============================================================================

include = "signoff/wpq_bank.limits.toml"
design  = "designs/wpq_bank.json"

[files]
synth = "build/wpq_bank/1_synth.v"
odb   = "build/wpq_bank/final.odb"
gds   = "build/wpq_bank/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/wpq_bank_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/wpq_bank_shift.sdc"]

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
# Register file macro
# ----------------------------------------------------------------------------
# The kit gives a typical view only, and a model whose ports differ from the
# LEF's, so the project's own model stands in.
[[macro]]
name  = "fakeregfile_64x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["rtl/fakeregfile_64x64.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after synthesis and the chains are stitched by location after placement"
