# ============================================================================
# wpq_bank_eco.toml : sign-off configuration of the bank after its ECO
# ============================================================================

include = "signoff/wpq_bank.limits.toml"
design  = "designs/wpq_bank_eco.json"

# ECO build and the frozen bank that it starts from
[vars]
eco    = "build/wpq_bank_eco"
frozen = "build/wpq_bank"

[files]
synth = "$eco/1_synth.v"
odb   = "$eco/final.odb"
gds   = "$eco/final.gds"

# ----------------------------------------------------------------------------
# Frozen design
# ----------------------------------------------------------------------------
# A placement ECO: the cells of the old merge logic that the patch leaves
# without a load are removed, and a frozen cell moves only where the repair
# resized it and legalization had to shift it.
[frozen]
start  = "$frozen/8_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "the patch removes the old merge logic that it replaces, and resized cells may move, all listed below"
except = [
# --- removed and moved cells, written by flow/eco_frozen_except.py from the patch ---
# --- end of removed and moved cells ---
]

# ----------------------------------------------------------------------------
# Targets of the ECO
# ----------------------------------------------------------------------------
# The specification's bounds on the size of the placement ECO. Every signal
# net is routed again, so nets_rerouted is recorded without a bound. Slack
# of the gated registers is judged by make eco-merge-timing.
[[goal]]
figure = "cells_added"
max    = 800

[[goal]]
figure = "cells_removed"
max    = 500

[[goal]]
figure = "cells_moved"
max    = 0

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
# patched bench's pick-cycle run and its walk of linked entries through
# every entry of every bank stand here as a bench of their own.
[[extra_bench]]
top      = "wpq_tb"
files    = ["build/eco/tb/wpq_tb.sv"]
plusargs = ["+test=pick_cycle", "+test=link_walk"]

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
