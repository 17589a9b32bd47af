# akita-ancd: the specification's limits for the macro ancd

kind = "block"
kit = "ihp-sg13g2"

# planned size, twice the 32,000-cell estimate
cells = 64000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# functional clock, 147.456 MHz rounded down
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 6.781
uncertainty_ns = [0.05, 0.2]

# scan shift clock, 25 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

# west bus inputs, so that abutted instances close in one period
[[timing.port]]
name = "smp_in*"
modes = ["func"]
input_ns = [0.0, 3.7]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "res_in*"
modes = ["func"]
input_ns = [0.0, 3.7]
driver = "sg13g2_buf_4"
load_ff = 15

# east bus outputs
[[timing.port]]
name = "smp_out*"
modes = ["func"]
output_ns = [0.0, 3.7]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "res_out*"
modes = ["func"]
output_ns = [0.0, 3.7]
driver = "sg13g2_buf_4"
load_ff = 15

# scan ports and the bus chains at the tester's shift clock
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "smp_in*"
modes = ["shift"]
input_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "res_in*"
modes = ["shift"]
input_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "smp_out*"
modes = ["shift"]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "res_out*"
modes = ["shift"]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 15

# every other port, the clock included
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 15

# throughput: one sample every 768 cycles, with no sample dropped
[[goal]]
figure = "bench_sample_busy_cycles"
max = 768

[[goal]]
figure = "bench_sample_overruns"
max = 0

# west-to-east bus latency
[[goal]]
figure = "bench_bus_latency_cycles"
max = 3

# frozen outline: 2,358.72 x 1,474.20 um, 53% starting utilization at an aspect of 1.6
[[goal]]
figure = "die_area_um2"
max = 3477300

# power budget: sign-off's figure on the workload run at the typical corner
[[goal]]
figure = "power_mw"
max = 80
