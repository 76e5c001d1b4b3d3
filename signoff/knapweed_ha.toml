include = "signoff/knapweed_ha.limits.toml"
design = "design.json"

# The routed block by default; -D database=3_place.odb names the placed one for an early run
[vars]
results = "build/knapweed_ha/results/asap7/knapweed_ha/base"
database = "6_final.odb"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/$database"
gds = "$results/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Port budgets for the clock, reset and test pins in functional mode, which the specification's
# entries leave out, and for every port in shift mode. The clock pins are driven by the end of the
# chip's clock tree, which is stronger than a data driver.
[[timing.port]]
name = "core_clk"
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver = "BUFx8_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "pclk"
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver = "BUFx8_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# SRAMs
[[macro]]
name = "fakeram7_256x34"
model = ["macros/fakeram7_256x34.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

# Clock domain crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "presetn"]
modes = ["func"]
reason = "outside reset pins, asserted asynchronously and synchronized by ha_reset_sync in their own domains"

[[crossing]]
scheme = "synchroniser"
from = ["hint_enable_apb", "u_core_reset.released", "counter_request", "counter_ack"]
reason = "CTRL.HINT_EN into core_clk, the core reset into pclk, and the counter read request and acknowledge, each through ha_sync"

[[crossing]]
scheme = "qualified"
from = ["counter_index", "counter_data"]
reason = "the counter index and read data are held while the request and acknowledge cross, and are sampled only once the synchronized handshake arrives. The core reset clears the acknowledge but neither clears nor loads the read data, so after it clears an acknowledge the read data stay steady for at least 37.5 ns, and the pclk side samples them within 20 ns (two pclk edges)"

# Unread APB bits
[[allow]]
what = "unread_input"
names = [
  "apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[1]", "apb_pwdata[2]", "apb_pwdata[3]", "apb_pwdata[4]",
  "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]",
  "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]",
  "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]",
  "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]",
  "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]",
  "apb_pwdata[30]", "apb_pwdata[31]"
]
reason = "Knapweed-HA interface, APB registers: address bits 1:0 are ignored, and CTRL has only HINT_EN in bit 0"

[[allow]]
what = "constant_output"
names = ["mem_wdat_htid[5]"]
reason = "Knapweed-HA interface: htid is 6 bits wide for up to 64 tracker entries; at TRACKER_DEPTH 32 the write data's htid is a 5-bit entry index, picked round-robin over the entries, so its top bit is always 0"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flip-flops after synthesis and stitches the chains after placement"

# Hand-off views, written by make handoff and copied into views/ by make handoff-views; the sign-off compares the
# committed ones with those of the run
[[rebuilt]]
committed = "views/knapweed_ha.lef"
built = "build/handoff/knapweed_ha/knapweed_ha.lef"

[[rebuilt]]
committed = "views/knapweed_ha_*.lib"
built = "build/handoff/knapweed_ha/knapweed_ha_*.lib"

[[rebuilt]]
committed = "views/knapweed_ha_*.sdc"
built = "build/handoff/knapweed_ha/knapweed_ha_*.sdc"
