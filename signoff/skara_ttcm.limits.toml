# skara_ttcm: the specification's limits, IHP SG13G2 flat hard macro

kind = "block"
kit = "ihp-sg13g2"

# estimated size: 32,000 placed cells, held as a ceiling of twice that
cells = 64000

[limits]
ir_drop_pct = 3

[routing]
# TopMetal2 belongs to the chip
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

[timing]
# a crossing or asynchronous input is bounded by one core period
max_delay_ns = 8.51

# functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.51
uncertainty_ns = [0.05, 0.255]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.255]

# scan shift at 25 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.255]

# configuration ring, on ring_clk
[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 25.0]
output_ns = [0.0, 25.0]
driver = "sg13g2_buf_2"
load_ff = 20

# symbols from the demodulator and decoded bits to the deframer, on clk
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_2"
load_ff = 20

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 20

# a 1,024-symbol frame at four iterations with one engine
[[goal]]
figure = "bench_frame_cycles"
max = 8600

# outline fixed at RTL freeze: a die of 2,571.36 x 869.40 um
[[goal]]
figure = "die_area_um2"
max = 2235541
