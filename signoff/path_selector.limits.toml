# path selector: the specification's targets
kind = "block"
kit = "ihp-sg13g2"
cells = 33000                  # the requirements' estimate of placed cells

[limits]
ir_drop_pct = 3                # static drop on each rail

[routing]
top_layer = "Metal5"           # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1" # TopMetal2 belongs to the chip

[timing]
max_delay_ns = 9.4             # bound on the register port crossings and asynchronous resets

# functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 9.433              # 106 MHz
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 25.0               # 40 MHz, asynchronous to clk
uncertainty_ns = [0.05, 0.3]

# scan shift at 25 MHz, both clocks
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

[[timing.port]]
name = "a_*"                   # ingress A, adjacent framer
modes = ["func"]
input_ns = [0.0, 3.8]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "b_*"                   # ingress B, framer across the die
modes = ["func"]
input_ns = [0.0, 4.7]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "egress_*"
modes = ["func"]
output_ns = [0.0, 4.2]
load_ff = 20

[[timing.port]]
name = "reg_*"                 # register port, against reg_clk
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"                     # clocks, resets and scan ports in functional mode
modes = ["func"]
input_ns = [0.0, 4.7]
output_ns = [0.0, 4.7]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"                     # every port during scan shift
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[goal]]
figure = "bench_egress_words_per_frame"      # sustained workload run
min = 9408

[[goal]]
figure = "bench_uncontended_latency_cycles"  # latency run only
max = 9

[[goal]]
figure = "die_area_um2"                      # outline fixed at RTL freeze: die 3190.08 x 2007.18 um
max = 6404000
