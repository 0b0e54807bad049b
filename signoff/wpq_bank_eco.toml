# ============================================================================
# wpq_bank_eco.toml : sign-off configuration of the bank after its ECO
# ============================================================================

include = "signoff/wpq_bank.limits.toml"
design  = "designs/wpq_bank_eco.json"

[files]
synth = "build/wpq_bank_eco/1_synth.v"
odb   = "build/wpq_bank_eco/final.odb"
gds   = "build/wpq_bank_eco/final.gds"

# ----------------------------------------------------------------------------
# Frozen design
# ----------------------------------------------------------------------------
# The [frozen] table, which compares the ECO layout with the frozen bank's
# routed database, is still to be written. Until then only the design and
# bench checks of this configuration are run.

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
# Directed test of the ECO
# ----------------------------------------------------------------------------
# The bench's twelve runs are the most that the design check allows, so the
# pick-cycle run of the patched bench stands here as a bench of its own.
[[extra_bench]]
top      = "wpq_tb"
files    = ["build/eco/tb/wpq_tb.sv"]
plusargs = ["+test=pick_cycle"]

# ----------------------------------------------------------------------------
# Register file macro
# ----------------------------------------------------------------------------
# The kit gives a typical view only, and a model whose ports differ from the
# LEF's, so the project's own model stands in.
[[macro]]
name  = "fakeregfile_64x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["build/eco/rtl/fakeregfile_64x64.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after synthesis and the chains are stitched by location after placement"
