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
  "_17535_",
  "_17538_",
  "_17542_",
  "_17547_",
  "_17554_",
  "_17555_",
  "_17565_",
  "_17566_",
  "_17634_",
  "_17635_",
  "_17665_",
  "_17666_",
  "_17696_",
  "_17702_",
  "_17703_",
  "_17706_",
  "_17707_",
  "_17710_",
  "_17712_",
  "_17713_",
  "_17716_",
  "_17717_",
  "_17724_",
  "_17725_",
  "_17733_",
  "_17734_",
  "_17781_",
  "_17782_",
  "_17789_",
  "_17790_",
  "_17794_",
  "_17800_",
  "_17801_",
  "_17803_",
  "_17807_",
  "_17808_",
  "_17817_",
  "_17818_",
  "_17839_",
  "_17840_",
  "_17866_",
  "_17867_",
  "_17915_",
  "_17916_",
  "_17934_",
  "_17935_",
  "_17957_",
  "_17971_",
  "_17972_",
  "_18009_",
  "_18010_",
  "_18035_",
  "_18036_",
  "_18061_",
  "_18062_",
  "_18097_",
  "_18098_",
  "_18099_",
  "_18100_",
  "_18102_",
  "_18103_",
  "_18104_",
  "_18107_",
  "_18111_",
  "_18112_",
  "_18113_",
  "_18115_",
  "_18117_",
  "_18119_",
  "_18155_",
  "_18156_",
  "_18157_",
  "_18158_",
  "_18160_",
  "_18162_",
  "_18164_",
  "_18194_",
  "_18197_",
  "_18200_",
  "_18209_",
  "_18214_",
  "_18215_",
  "_18217_",
  "_18218_",
  "_18219_",
  "_18222_",
  "_18224_",
  "_18226_",
  "_18228_",
  "_18471_",
  "_18472_",
  "_18473_",
  "_18474_",
  "_18475_",
  "_18476_",
  "_18477_",
  "_18498_",
  "_18499_",
  "_18500_",
  "_18501_",
  "_18502_",
  "_18507_",
  "_18510_",
  "_18511_",
  "_18512_",
  "_18513_",
  "_18514_",
  "_18515_",
  "_18516_",
  "_18522_",
  "_18523_",
  "_18529_",
  "_18530_",
  "_18542_",
  "_18543_",
  "_18544_",
  "_18545_",
  "_18546_",
  "_18562_",
  "_18563_",
  "_18564_",
  "_18565_",
  "_18566_",
  "_18567_",
  "_18568_",
  "_18569_",
  "_18570_",
  "_18571_",
  "_18572_",
  "_18573_",
  "_18585_",
  "_18586_",
  "_18587_",
  "_18588_",
  "_18589_",
  "_18590_",
  "_18591_",
  "_18592_",
  "_18593_",
  "_18594_",
  "_21785_",
  "_21786_",
  "_21793_",
  "_21794_",
  "_21856_",
  "_21857_",
  "_21883_",
  "_21884_",
  "_21906_",
  "_21907_",
  "_21920_",
  "_21921_",
  "_21932_",
  "_21978_",
  "_21979_",
  "_21993_",
  "_21994_",
  "_22034_",
  "_22035_",
  "_22062_",
  "_22063_",
  "_22064_",
  "_22066_",
  "_22067_",
  "_22070_",
  "_22078_",
  "_22079_",
  "_22084_",
  "_22087_",
  "_22088_",
  "_22091_",
  "_22094_",
  "_22095_",
  "_22096_",
  "_22099_",
  "_22100_",
  "_22101_",
  "_22103_",
  "_22105_",
  "_22106_",
  "_22108_",
  "_22110_",
  "_22111_",
  "_22112_",
  "_22113_",
  "_22114_",
  "_22118_",
  "_22119_",
  "_22120_",
  "_22121_",
  "_22123_",
  "_22125_",
  "_22126_",
  "_22127_",
  "_22128_",
  "_22131_",
  "_22132_",
  "_22160_",
  "_22164_",
  "_22165_",
  "_22182_",
  "_22183_",
  "_22252_",
  "_22258_",
  "_22265_",
  "_22271_",
  "_22280_",
  "_22281_",
  "_22286_",
  "_22287_",
  "_22292_",
  "_22293_",
  "_22302_",
  "_22303_",
  "_22309_",
  "_22310_",
  "_22317_",
  "_22318_",
  "_22329_",
  "_22330_",
  "_22335_",
  "_22336_",
  "_22346_",
  "_22351_",
  "_22352_",
  "_22358_",
  "_22359_",
  "_22379_",
  "_22380_",
  "_22394_",
  "_22395_",
  "_22397_",
  "_22398_",
  "_22406_",
  "_22407_",
  "_22414_",
  "_22415_",
  "_22421_",
  "_22422_",
  "_22427_",
  "_22428_",
  "_22435_",
  "_22436_",
  "_22440_",
  "_22441_",
  "_22443_",
  "_22444_",
  "_22451_",
  "_22452_",
  "_22457_",
  "_22471_",
  "_22472_",
  "_22475_",
  "_22488_",
  "_22489_",
  "_22491_",
  "_22492_",
  "_22507_",
  "_22508_",
  "_22528_",
  "_22529_",
  "_22541_",
  "_22543_",
  "_22582_",
  "_22583_",
  "_22589_",
  "_22608_",
  "_22609_",
  "_22611_",
  "_22612_",
  "_22624_",
  "_22625_",
  "_22631_",
  "_22632_",
  "_22648_",
  "_22649_",
  "_22653_",
  "_22654_",
  "_22657_",
  "_22659_",
  "_22660_",
  "_22668_",
  "_22669_",
  "g_entry[0].u_entry.rst_n_reg",
  "place1013",
  "place1028",
  "place1029",
# --- end of removed and moved cells ---
]

# ----------------------------------------------------------------------------
# Targets of the ECO
# ----------------------------------------------------------------------------
# The specification's bounds on the size of the placement ECO. Only resized
# cells may move, which the frozen table's list holds to. Every signal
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
max    = 10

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
# patched bench's pick-cycle run stands here as a bench of its own. A
# release counts only the twelve runs, so the walk of linked entries through
# every entry of every bank runs inside the ECO bench's merge_full run.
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
