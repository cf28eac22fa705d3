# markhor_idm at the 150 MHz speed grade: top level with four idm_channel partitions, with the same outline,
# margins, layers and port budgets as the 137.5 MHz grade
kind = "block"
kit = "ihp-sg13g2"
cells = 25000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[timing]
max_slew_ns = 0.9

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

# 150 MHz, rounded down
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 6.6666
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "ring_clk"
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

[[timing.port]]
name = "smp*"
modes = ["func"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = "rp*"
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]

[[timing.port]]
name = "dec*"
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]
load_ff = 20

[[timing.port]]
name = "period*"
modes = ["func"]
input_ns = [0.0, 2.6]

[[timing.port]]
name = "slot*"
modes = ["func"]
output_ns = [0.0, 2.6]

[[timing.port]]
name = "ring_in*"
modes = ["func"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = "ring_out*"
modes = ["func"]
output_ns = [0.0, 16.0]

[[timing.port]]
name = "ring_irq"
modes = ["func"]
output_ns = [0.0, 16.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 10

[[goal]]
figure = "bench_block_cycles"
max = 2048

[[goal]]
figure = "bench_erasure_latency_cycles"
max = 48

# The 137.5 MHz grade's bounding box of the L at 54% utilization
[[goal]]
figure = "die_area_um2"
max = 12900000
