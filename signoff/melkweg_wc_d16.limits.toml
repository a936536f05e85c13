kind = "block"
kit = "asap7"
# derivative at 16 drives: about 60,000 cells as placed; twice that is the ceiling
cells = 120000

[limits]
ir_drop_pct = 2.5

[routing]
# m8 and m9 carry power only
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram_256x128 = 2.0
fakeram_256x64 = 1.2
fakeram7_256x32 = 0.7

# functional clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["lite_clk"]
modes = ["func"]
period_ns = 2.222
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = ["fab_clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.035]

# scan shift at 100 MHz on every clock
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# commands and responses, west
[[timing.port]]
name = ["cmd_*", "rsp_*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

# egress and completions, east
[[timing.port]]
name = ["egr_*", "cpl_*"]
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

# axi4 read, south
[[timing.port]]
name = ["ddr_*"]
modes = ["func"]
input_ns = [0.0, 0.610]
output_ns = [0.0, 0.610]

# axi4-lite and its phase, north
[[timing.port]]
name = ["lite_*"]
modes = ["func"]
input_ns = [0.0, 0.780]
output_ns = [0.0, 0.780]

# fabric pass-through, west in and east out
[[timing.port]]
name = ["fab_in*", "fab_out*"]
modes = ["func"]
input_ns = [0.0, 0.565]
output_ns = [0.0, 0.565]

# scan ports in every mode, and all ports in shift: the tester's side gets 40% of the period
[[timing.port]]
name = ["scan_*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# boundary driver and load of every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# throughput, admit latency and pass-through latency from the bench's workload run
[[goal]]
figure = "bench_lookup_cycles"
max = 2.0

[[goal]]
figure = "bench_destage_cycles"
max = 4096

[[goal]]
figure = "bench_admit_latency"
max = 6

[[goal]]
figure = "bench_fabric_latency"
min = 2
max = 2

# outline fixed at the derivative's first full pass: 2:1 die of 300.24 x 150.12 um around a
# 298.08 x 147.96 um core (548 rows), from the synthesized area after the scan swap at 52%
# starting utilization, by the release's rule
[[goal]]
figure = "die_area_um2"
max = 45073
