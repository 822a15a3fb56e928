# Yarkergate-MAG, the specification's limits for the block yarkergate_mag as changed by a functional ECO: the same limits as the block's own
kind = "block"
kit = "asap7"

# about 50,000 placed cells is the specification's estimate; the bar is twice that
cells = 100000

[limits]
# 3% of the supply at 1.25 times the peak workload's power; static drop is linear in current,
# so the check, which runs at the workload's own power, holds each rail to 2.4%
ir_drop_pct = 2.4

[routing]
# signals on M1 to M7; M8 and M9 carry power only
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
# estimated SRAM power per macro at the peak workload
fakeram_256x128 = 2.4
fakeram7_256x32 = 0.9
fakeregfile_128x64 = 1.2

[timing]
# longest bound on a crossing between core_clk and ahb_hclk or on an asynchronous input
max_delay_ns = 0.94

# clocks: functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ahb_hclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

# clocks: scan shift at 100 MHz on both clock ports
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

# west edge: request in 380 ps, verdict out 420 ps
[[timing.port]]
name = ["req_*", "vrd_*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.420]

# south edge: completion in 470 ps, event out 400 ps
[[timing.port]]
name = ["cpl_*", "evt_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.400]

# north edge: AHB-Lite 1.1 ns both ways
[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]

# any other port in functional mode takes the hardest edge budgets
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.420]

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# throughput and latency, from the testbench's FIGURE lines
[[goal]]
figure = "bench_miss_cycles_per_check"
max = 3.0

[[goal]]
figure = "bench_hit_cycles_per_check"
max = 1.0

[[goal]]
figure = "bench_hit_latency_cycles"
max = 5

[[goal]]
figure = "bench_miss_latency_cycles"
max = 32

# the outline at the starting utilization of 56%, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 37800
