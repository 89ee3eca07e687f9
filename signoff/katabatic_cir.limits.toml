# Katabatic-CIR, flat hard macro on IHP SG13G2: the specification's limits
kind = "block"
kit = "ihp-sg13g2"

# planned size about 32,000 cells; ceiling at twice that
cells = 64000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# compute clock, 140 MHz at the slow corner
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.142
uncertainty_ns = [0.05, 0.2143]

# register ring clock, 20 MHz, asynchronous to clk
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# scan shift, both clocks at 25 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# sample stream from the front end, which abuts the south edge
[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_4"
load_ff = 10

# CIR stream to the ranging subsystem, across a channel on the north edge
[[timing.port]]
name = "cir_*"
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_4"
load_ff = 30

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_4"
load_ff = 30

# register ring on ring_clk, west edge
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 22.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 22.0]
driver = "sg13g2_buf_4"
load_ff = 20

# tester in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

# clocks, resets and scan ports in functional mode: half of their clock's period
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 20

# throughput: worst folded symbol of the workload run, first beat to last lag
[[goal]]
figure = "bench_block_cycles"
max = 7400

# outline frozen at RTL freeze: the 4:1 die at 53% starting utilization, 3,577.92 um by 895.86 um,
# the outline delivered to chip integration; the die keeps this size whatever the netlist
[[goal]]
figure = "die_area_um2"
min = 3205300
max = 3205330
