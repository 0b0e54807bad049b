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
  "_12937_",
  "_13823_",
  "_13824_",
  "_13936_",
  "_14053_",
  "_14165_",
  "_14276_",
  "_14277_",
  "_14328_",
  "_14350_",
  "_14351_",
  "_17399_",
  "_17400_",
  "_17450_",
  "_17451_",
  "_17455_",
  "_17460_",
  "_17469_",
  "_17471_",
  "_17472_",
  "_17473_",
  "_17484_",
  "_17485_",
  "_17502_",
  "_17503_",
  "_17524_",
  "_17525_",
  "_17602_",
  "_17603_",
  "_17705_",
  "_17706_",
  "_17717_",
  "_17718_",
  "_17758_",
  "_17759_",
  "_17760_",
  "_17769_",
  "_17770_",
  "_17783_",
  "_17790_",
  "_17791_",
  "_17804_",
  "_17805_",
  "_17806_",
  "_17807_",
  "_17820_",
  "_17821_",
  "_17822_",
  "_17825_",
  "_17826_",
  "_17833_",
  "_17834_",
  "_17835_",
  "_17840_",
  "_17849_",
  "_17850_",
  "_17851_",
  "_17863_",
  "_17864_",
  "_17877_",
  "_17878_",
  "_17893_",
  "_17894_",
  "_17908_",
  "_17909_",
  "_17927_",
  "_17930_",
  "_17934_",
  "_17937_",
  "_17942_",
  "_17944_",
  "_17947_",
  "_17952_",
  "_17953_",
  "_17958_",
  "_17959_",
  "_17972_",
  "_17973_",
  "_17996_",
  "_17997_",
  "_18002_",
  "_18003_",
  "_18018_",
  "_18019_",
  "_18057_",
  "_18058_",
  "_18081_",
  "_18082_",
  "_18094_",
  "_18095_",
  "_18099_",
  "_18100_",
  "_18116_",
  "_18117_",
  "_18165_",
  "_18166_",
  "_18168_",
  "_18169_",
  "_18170_",
  "_18172_",
  "_18174_",
  "_18177_",
  "_18179_",
  "_18180_",
  "_18181_",
  "_18183_",
  "_18185_",
  "_18187_",
  "_18219_",
  "_18220_",
  "_18221_",
  "_18224_",
  "_18226_",
  "_18227_",
  "_18229_",
  "_18254_",
  "_18257_",
  "_18260_",
  "_18263_",
  "_18267_",
  "_18275_",
  "_18278_",
  "_18279_",
  "_18280_",
  "_18282_",
  "_18283_",
  "_18286_",
  "_18288_",
  "_18290_",
  "_18291_",
  "_18292_",
  "_18540_",
  "_18541_",
  "_18542_",
  "_18543_",
  "_18544_",
  "_18545_",
  "_18546_",
  "_18547_",
  "_18552_",
  "_18557_",
  "_18558_",
  "_18559_",
  "_18560_",
  "_18561_",
  "_18562_",
  "_18563_",
  "_18578_",
  "_18579_",
  "_18580_",
  "_18581_",
  "_18582_",
  "_18585_",
  "_18586_",
  "_18587_",
  "_18594_",
  "_18595_",
  "_18601_",
  "_18607_",
  "_18608_",
  "_18609_",
  "_18621_",
  "_18622_",
  "_18623_",
  "_18624_",
  "_18625_",
  "_18626_",
  "_18640_",
  "_18642_",
  "_18643_",
  "_18644_",
  "_18645_",
  "_18648_",
  "_18649_",
  "_18650_",
  "_18651_",
  "_18652_",
  "_18658_",
  "_18659_",
  "_18660_",
  "_18661_",
  "_18662_",
  "_18664_",
  "_18665_",
  "_18666_",
  "_18667_",
  "_18668_",
  "_18674_",
  "_18675_",
  "_21848_",
  "_21849_",
  "_21855_",
  "_21856_",
  "_21860_",
  "_21865_",
  "_21866_",
  "_21884_",
  "_21885_",
  "_21945_",
  "_21946_",
  "_21958_",
  "_21959_",
  "_21971_",
  "_21972_",
  "_21986_",
  "_21987_",
  "_21997_",
  "_21999_",
  "_22000_",
  "_22034_",
  "_22036_",
  "_22039_",
  "_22042_",
  "_22043_",
  "_22044_",
  "_22046_",
  "_22048_",
  "_22049_",
  "_22050_",
  "_22051_",
  "_22060_",
  "_22061_",
  "_22062_",
  "_22063_",
  "_22064_",
  "_22068_",
  "_22069_",
  "_22071_",
  "_22072_",
  "_22133_",
  "_22134_",
  "_22135_",
  "_22136_",
  "_22137_",
  "_22144_",
  "_22145_",
  "_22151_",
  "_22152_",
  "_22242_",
  "_22243_",
  "_22260_",
  "_22261_",
  "_22322_",
  "_22327_",
  "_22328_",
  "_22332_",
  "_22343_",
  "_22344_",
  "_22345_",
  "_22346_",
  "_22355_",
  "_22356_",
  "_22397_",
  "_22398_",
  "_22408_",
  "_22409_",
  "_22411_",
  "_22412_",
  "_22415_",
  "_22416_",
  "_22422_",
  "_22427_",
  "_22428_",
  "_22447_",
  "_22448_",
  "_22453_",
  "_22454_",
  "_22460_",
  "_22461_",
  "_22492_",
  "_22493_",
  "_22510_",
  "_22537_",
  "_22538_",
  "_22541_",
  "_22542_",
  "_22547_",
  "_22548_",
  "_22558_",
  "_22559_",
  "_22564_",
  "_22565_",
  "_22580_",
  "_22581_",
  "_22591_",
  "_22592_",
  "_22598_",
  "_22599_",
  "_22615_",
  "_22616_",
  "_22651_",
  "_22652_",
  "_22655_",
  "_22672_",
  "_22673_",
  "_22682_",
  "_22683_",
  "_22685_",
  "_22686_",
  "_22690_",
  "_22691_",
  "_22699_",
  "_22700_",
  "_22705_",
  "_22706_",
  "_22728_",
  "_22729_",
  "_22730_",
  "_22732_",
  "place1064",
  "place1087",
  "place1088",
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
