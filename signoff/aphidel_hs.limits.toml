# Aphidel-HS top level: limits from the specification
kind = "block"
kit = "asap7"

# Twice the planned 17,000 cells of the top's own logic
cells = 34000

[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

# The top's share of the 3% static drop
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Clocks by mode
[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Port budgets in functional mode
[[timing.port]]
name = "mesh_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "d2d_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "cfg_clk_phase"
modes = ["func"]
input_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Throughput of the workload run, and latency without contention
[[goal]]
figure = "bench_requests_per_kcycle"
min = 990

[[goal]]
figure = "bench_mesh_to_d2d_lines_per_kcycle"
min = 495

[[goal]]
figure = "bench_d2d_to_mesh_lines_per_kcycle"
min = 495

[[goal]]
figure = "bench_forward_latency_cycles"
max = 10

[[goal]]
figure = "bench_response_latency_cycles"
max = 5

# Outline 1:5 with the long edges horizontal
[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 4.95
max = 5.05

# Outline at RTL freeze: two rows of partitions at 52% starting utilization,
# the spine between them and the head, 920 x 184 um
[[goal]]
figure = "die_area_um2"
min = 169200
max = 169300
