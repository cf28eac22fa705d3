# idm_channel at the 150 MHz speed grade: one receive-channel partition, hardened once and placed four times,
# with the same outline, margins and layers as the 137.5 MHz grade
kind = "block"
kit = "ihp-sg13g2"
cells = 32000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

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

# The 137.5 MHz grade's outline at 52% utilization
[[goal]]
figure = "die_area_um2"
max = 1400000
