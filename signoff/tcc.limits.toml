# Kunsan-TCC sector engine: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 64000                      # twice the estimate of 32,000; the size check allows 1.5 times this

[limits]
ir_drop_pct = 1.5                  # the block's share of the 3% per rail; the chip top keeps 1.5%

[routing]
top_layer = "Metal5"               # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"     # TopMetal2 belongs to the chip top

[timing]
max_delay_ns = 7.0                 # bound on clk/pclk crossings and asynchronous resets

# Clocks: functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.142                  # 140 MHz core clock
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0                   # 50 MHz APB clock, asynchronous to clk
uncertainty_ns = [0.05, 0.2]

# Clocks: scan shift mode
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0                   # 25 MHz shift on every clock
uncertainty_ns = [0.05, 0.2]

# Ports: functional mode
[[timing.port]]
name = "cell_*"
modes = ["func"]
input_ns = [0.0, 2.9]              # doublet builder abuts the west edge
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "cand_*"
modes = ["func"]
input_ns = [0.0, 3.2]              # track fitter sits across a channel
output_ns = [0.0, 3.2]
driver = "sg13g2_buf_4"
load_ff = 50

[[timing.port]]
name = "p*"
modes = ["func"]
input_ns = [0.0, 10.0]             # APB, on pclk
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 30

# Ports: scan shift mode
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

# Throughput and latency, printed by the bench as FIGURE lines
[[goal]]
figure = "bench_window_cycles"             # FIGURE window_cycles: steady-state cycles per full window
max = 4096

[[goal]]
figure = "bench_first_candidate_cycles"    # FIGURE first_candidate_cycles: last cell in to first candidate out
max = 4200

# The same limits on every run that prints them: each window form without bank conflicts
[[goal]]
figure = "bench_max_window_cycles"
max = 4096

[[goal]]
figure = "bench_max_first_candidate_cycles"
max = 4200

# Outline, fixed at the RTL freeze after the extraction change: 46% starting utilization
# of that netlist (2.29 mm2 of cells, scan flops and macros at run 16) gives a die of about
# 3,177 x 1,603 um; the bound leaves 3% for the timing fixes of that RTL
[[goal]]
figure = "die_area_um2"
max = 5240000

[[goal]]
figure = "die_aspect"                      # long side west to east, about 2:1
value = "die_width_um / die_height_um"
min = 1.9
max = 2.1
