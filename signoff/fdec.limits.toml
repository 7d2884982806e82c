# Dolomite-FDEC top level: limits from the specification

kind = "block"
kit = "ihp-sg13g2"
cells = 26000                        # twice the top's own estimate of 13,000

[timing]
max_delay_ns = 7.5                   # asynchronous reset inputs into their synchronizers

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
name = "clk_pkt"
modes = ["func"]
period_ns = 30.0
uncertainty_ns = [0.05, 0.9]

[[timing.clock]]
name = "clk_pkt_out"
modes = ["func"]
period_ns = 30.0
uncertainty_ns = [0.05, 0.9]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Ports in func

[[timing.port]]
name = "rx*"
modes = ["func"]
input_ns = [0.0, 3.4]

[[timing.port]]
name = "pkt_ready"
modes = ["func"]
input_ns = [0.0, 15.0]

[[timing.port]]
name = "pkt_*"
modes = ["func"]
output_ns = [0.0, 12.0]

# Ports in shift: a quarter of the scan_clk period on each side

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Drivers and loads, every port and mode

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[limits]
ir_drop_pct = 1.0                    # the top's share of 3%; the lane has 2%

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[[goal]]
figure = "bench_payload_mbps"        # FIGURE payload_mbps of the sustained workload
min = 3950

[[goal]]
figure = "bench_latency_cycles"      # FIGURE latency_cycles, sample to output word, pkt_ready high
max = 1200

# Outline at RTL freeze: the L at 52% utilization at start, 3,585.6 x 2,835 um
# bounding box (10.165 mm2), with room for row and track rounding only

[[goal]]
figure = "die_area_um2"
max = 10200000
