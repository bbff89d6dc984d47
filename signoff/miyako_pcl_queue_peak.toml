include = "signoff/miyako_pcl.limits.toml"
design = "build/queue_peak/design.json"
patience = 4

# the bus clock is the core clock divided by two outside, edges aligned
related_clocks = [["core_clk", "axi_clk"]]

[files]
synth = "build/queue_peak/flow/synth/miyako_pcl.v"
def = "build/queue_peak/flow/final/miyako_pcl.def"
gds = "build/queue_peak/flow/final/miyako_pcl.gds"

# the ECO starts from the routed database of release 1.0
[frozen]
start = "build/flow/final/miyako_pcl.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  # the queue peak register, its clock gate and the gate's clock buffer are new sinks and cells of the core clock tree
  "u_call_queue.queue_peak*",
  "u_call_queue.u_peak_gate.u_cell",
  "clkbuf_eco_qp_0",
  # the gates left without load once the changed registers and gate enables read their new cones,
  # as the ECO stage's patch report lists them
  "_25297_",
  "_25299_",
  "_25300_",
  "_25305_",
  "_25306_",
  "_25310_",
  "_25316_",
  "_25318_",
  "_25319_",
  "_25320_",
  "_25591_",
  "_25594_",
  "_25595_",
  "_25596_",
  "_25599_",
  "_25600_",
  "_25602_",
  "_26923_",
  "_26927_",
  "_26928_",
  "_26929_",
  "_26930_",
  "_26932_",
  "_26933_",
  "_26934_",
  "_26935_",
  "_26939_",
  "_26940_",
  "_26941_",
  "_26942_",
  "_26943_",
  "_26944_",
  "_26947_",
  "_26948_",
  "_26950_",
  "_26951_",
  "_26952_",
  "_26953_",
  "_26954_",
  "_26955_",
  "_26957_",
  "_26959_",
  "_26960_",
  "_26962_",
  "_26963_",
  "_26964_",
  "_26965_",
  "_26966_",
  "_26967_",
  "_26968_",
  "_26969_",
  "_26971_",
  "_26973_",
  "_26974_",
  "_26975_",
  "_26976_",
  "_26977_",
  "_26978_",
  "_26979_",
  "_26980_",
  "_42097_",
  "_42098_",
  "_48958_",
  "_48959_",
  "_48960_",
  "_48961_",
  "_48962_",
  "_48963_",
  "_48964_",
  "_48965_",
  "_48966_",
  "_48967_",
  "_49426_",
  "_49427_",
  "_49453_",
  "_49454_",
  "load_slew10898",
  "load_slew10940",
  "load_slew10941",
  "max_cap11468",
  "rebuffer10437",
  "rebuffer10447",
  "rebuffer4517",
  "rebuffer4662",
  "rebuffer4738",
  "rebuffer7646",
  "rebuffer9589",
  "remap11331",
  "remap11332",
  "remap11333",
  "remap11334",
  "remap11362",
  "remap11363",
]
reason = "the queue peak register and its clock gate are added on the core clock tree, and the gates that no longer drive anything are swept"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# the testbench's own SRAM models, from the patched copy
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["build/queue_peak/tb/pcl_sram_models.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["build/queue_peak/tb/pcl_sram_models.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["build/queue_peak/tb/pcl_sram_models.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by location after global placement, and the ECO's flops join one of them"

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "axi_rst_n"]
modes = ["func", "bist"]
reason = "each reset pin is asserted asynchronously and passes a two-stage synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "axi_rst_n"]
modes = ["shift"]
reason = "in test mode the reset synchronizers are bypassed and the pins act directly"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "the lockup latch where a scan chain passes from the core clock to the bus clock"

# at most twice the cells that the comparison of the two synthesized netlists selects (284, see the run record)
[[goal]]
figure = "cells_added"
max = 568

[[goal]]
figure = "cells_moved"
max = 0
