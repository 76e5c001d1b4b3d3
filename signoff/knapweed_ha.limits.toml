# Knapweed-HA home-agent slice: the specification's limits
kind = "block"
kit = "asap7"

# ceiling at twice the first estimate of about 50,000 cells as placed
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"
macro_mw.fakeram7_256x34 = 1.2
macro_mw.fakeram7_64x256 = 2.5

# core clock, 800 MHz
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.035]

# APB clock, 100 MHz, asynchronous to core_clk
[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# scan shift, 100 MHz on both clock ports
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# north edge, mesh stop
[[timing.port]]
name = "mesh_*"
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# east edge, socket links 0 to 2
[[timing.port]]
name = "sock*"
modes = ["func"]
input_ns = [0.0, 0.68]
output_ns = [0.0, 0.68]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# south edge, memory controller
[[timing.port]]
name = "mem_*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# west edge, APB
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# sustained workload: cycles per 64-byte line delivered to the mesh stop
[[goal]]
figure = "bench_cycles_per_line"
max = 2.0

# peak intake: cycles per accepted request in a burst into a tracker with free entries
[[goal]]
figure = "bench_cycles_per_request_peak"
max = 1.0

# uncontended latency from request acceptance to the memory read request
[[goal]]
figure = "bench_mem_latency_cycles"
max = 4

# uncontended latency from request acceptance to the snoop broadcast
[[goal]]
figure = "bench_snoop_latency_cycles"
max = 5

# outline fixed at RTL freeze: die 145.584 x 203.040 um from 53% starting utilization, 1.4 times taller than wide
[[goal]]
figure = "die_area_um2"
max = 29560
