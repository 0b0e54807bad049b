# ============================================================================
# wpq_top.toml : sign-off configuration of the top level
# ============================================================================

include  = "signoff/wpq_top.limits.toml"
design   = "design.json"
patience = 3                       # the flat top holds about 120,000 cells

[files]
synth = "build/wpq_top/1_synth.v"
odb   = "build/wpq_top/final.odb"
gds   = "build/wpq_top/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/wpq_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/wpq_top_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets beyond the specification's
# ----------------------------------------------------------------------------
# Scan pins are timed as host pins in functional mode and take 40% of the
# shift period in shift mode. In shift mode the other pins keep their
# functional budgets, of which the host pins' is the least.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.47]
output_ns = [0.0, 0.47]

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 0.47]
output_ns = [0.0, 0.47]

# ----------------------------------------------------------------------------
# Hardened partitions and the register file inside the bank
# ----------------------------------------------------------------------------
[[macro]]
name = "wpq_bank"
lef  = "build/wpq_bank/wpq_bank.lef"
gds  = "build/wpq_bank/final.gds"
lib  = { slow = "build/wpq_bank/wpq_bank_SS.lib", typical = "build/wpq_bank/wpq_bank_TT.lib", fast = "build/wpq_bank/wpq_bank_FF.lib" }

[[macro]]
name = "wpq_frontend"
lef  = "build/wpq_frontend/wpq_frontend.lef"
gds  = "build/wpq_frontend/final.gds"
lib  = { slow = "build/wpq_frontend/wpq_frontend_SS.lib", typical = "build/wpq_frontend/wpq_frontend_TT.lib", fast = "build/wpq_frontend/wpq_frontend_FF.lib" }

[[macro]]
name  = "fakeregfile_64x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["rtl/fakeregfile_64x64.sv"]

# ----------------------------------------------------------------------------
# Crossings between clk_core and clk_apb
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_apb_n"]
reason = "asynchronous reset pins, each asserted at once and released through the reset synchronizer of its own clock"

[[crossing]]
scheme = "synchroniser"
from   = ["*enable_toggle_reg", "*hash_toggle_reg", "*flush_toggle_reg"]
reason = "request toggles of the APB block, each into its own two-stage synchronizer on clk_core"

[[crossing]]
scheme = "synchroniser"
from   = ["*enable_ack_reg", "*hash_ack_reg", "*flush_ack_reg", "*queue_empty_reg"]
reason = "acknowledge toggles and the queue-empty status of the core, each into its own two-stage synchronizer on clk_apb"

[[crossing]]
scheme = "synchroniser"
from   = ["*apb_sync_n_reg", "*core_sync_n_reg"]
reason = "each domain's synchronized reset, seen by the other domain through a plain two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["*enable_held*_reg", "*hash_held_reg"]
reason = "held configuration data, loaded in the core only on the event that its request synchronizer raises"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after synthesis and the chains are stitched by location after placement"
