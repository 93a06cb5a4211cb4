kind = "block"
kit = "ihp-sg13g2"
cells = 64000                     # twice the planned 32,000 standard cells

[limits]
ir_drop_pct = 3                   # static drop per rail

[routing]
top_layer = "Metal5"              # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"    # TopMetal2 is left to the chip

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.407                 # 135 MHz, the composite's sample rate
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "fab_clk"
modes = ["func"]
period_ns = 20.0                  # 50 MHz, asynchronous to clk
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0                  # scan shift at 20 MHz
uncertainty_ns = [0.05, 0.22]

# PORTS
[[timing.port]]
name = ["tx_*"]
modes = ["func"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = ["fb_*"]
modes = ["func"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = ["coef_*"]
modes = ["func"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["pkt_*"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 20

# THROUGHPUT
[[goal]]
figure = "bench_update_cycles"    # FIGURE update_cycles, trigger to commit, workload run
max = 38000

# OUTLINE
# Fixed at RTL freeze from the 52% starting utilization: a 4:1 die of 3386.88 x 846.72 um.
[[goal]]
figure = "die_area_um2"
min = 2867738
max = 2867740
