# Dolomite-FDEC lane partition: limits from the specification

kind = "block"
kit = "ihp-sg13g2"
cells = 34000                        # twice the lane's estimate of 17,000

# Clocks: setup uncertainty 3% of each period, hold 50 ps

[[timing.clock]]
name = "clk_sym"
modes = ["func"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "clk_dec"
modes = ["func"]
period_ns = 15.0
uncertainty_ns = [0.05, 0.45]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[limits]
ir_drop_pct = 2.0                    # the lane's share of 3%; the top has 1%

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Outline at RTL freeze: the lane at 52% utilization at start, about
# 1,171 x 1,171 um (1.371 mm2), with room for row and track rounding only

[[goal]]
figure = "die_area_um2"
max = 1380000
