# Pembina-CSB sign-off limits, compact outline of the 1.2 GHz grade

kind = "block"
kit = "asap7"

# Ceiling: twice the 29,000 cells that synthesis of the full design gives
cells = 60000

[limits]
ir_drop_pct = 3

[power]
# Full-load power of the macros, scaled from 1.125 GHz to 1.2 GHz
macro_mw = { fakeram7_256x256 = 4.27, fakeregfile_128x64 = 1.07 }

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Clocks by mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 1.666
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Clock and resets, southwest corner
[[timing.port]]
name = ["clk_core", "rst_core_n", "rst_reg_n"]
modes = ["func"]
input_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"

# Ingest, west edge
[[timing.port]]
name = ["ing_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Descriptors, north edge
[[timing.port]]
name = ["desc_*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Gather output, east edge
[[timing.port]]
name = ["gth_*"]
modes = ["func"]
input_ns = [0.0, 0.480]
output_ns = [0.0, 0.480]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Register access, south edge, half the period of its clock
[[timing.port]]
name = ["axil_*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Scan ports while functional
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Throughput, full-slot replay scaled to N = 12
[[goal]]
figure = "replay_cycles_at_12_lanes"
value = "bench_replay_cycles * bench_unpack_lanes / 12"
max = 3999.5

[[goal]]
figure = "bench_ingest_stall_cycles"
max = 0

[[goal]]
figure = "bench_gather_latency_cycles"
max = 8

# Compact outline, 80% of the 1.x and 2.x outline of 79,875.2 um2, at 1.25:1
[[goal]]
figure = "die_area_um2"
max = 63900

# Power of the 1.2 GHz grade since release 2.1, in the workload run
[[goal]]
figure = "power_mw"
max = 90
