# Muang-CXL block limits, from the specification's targets

kind = "block"
kit  = "asap7"

# About 50,000 placed cells planned. The ceiling is twice that estimate,
# because synthesis settings alone move the count by half.
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"

# Macro power at full activity, for IR analysis
[power.macro_mw]
fakeram_256x128 = 2.5
fakeram_256x64  = 1.5
fakeram7_64x256 = 1.5

# Clocks
[[timing.clock]]
name           = "clk_link"
modes          = ["func", "shift", "capture"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "clk_host"
modes          = ["func", "shift", "capture"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "clk_ring"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name           = "clk_test"
modes          = ["shift", "capture"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name           = "*"
period_ns      = 10.0
uncertainty_ns = [0.008, 0.300]

# Port budgets
[[timing.port]]
name      = "rx_*"
modes     = ["func", "capture"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = "tx_*"
modes     = ["func", "capture"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = "host_*"
modes     = ["func", "capture"]
input_ns  = [0.0, 0.550]
output_ns = [0.0, 0.550]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 20

[[timing.port]]
name      = "trace_*"
modes     = ["func", "capture"]
input_ns  = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = "ring_*"
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = "scan_in*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

# Read-hit stream and latency from the bench's workload run
[[goal]]
figure = "bench_hit_flits_per_kcycle"
min    = 1000

[[goal]]
figure = "bench_hit_latency_cycles"
max    = 13

# Outline fixed at RTL freeze: die 280.80 um x 211.14 um (4:3, 53% at the floorplan)
[[goal]]
figure = "die_area_um2"
min    = 59280
max    = 59300
