# PSA engine, single-port derivative (six lanes, fourteen single-port 256x32 SRAMs),
# flat block on IHP SG13G2: the specification's targets
kind = "block"
kit = "ihp-sg13g2"

# ceiling: twice the six-lane estimate of about 30,000 cells, held as the bar itself
# by a size ratio of 1
cells = 60000

[limits]
ir_drop_pct = 3
size_ratio = 1.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# core clock, 120 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

# scan shift, 25 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# basis port: fetch block across the die, both directions
[[timing.port]]
name = "bas_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "sg13g2_buf_4"
load_ff = 20

# west edge: event, result, reset and scan ports face the trigger block
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.7]
driver = "sg13g2_buf_4"
load_ff = 10

# scan shift: every port against the 40 ns test clock
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "sg13g2_buf_4"
load_ff = 10

# throughput: 600 grid points, six lanes, steady state
[[goal]]
figure = "bench_event_cycles"
max = 6000

# outline fixed at the derivative's RTL freeze from 53% starting utilization: 2,069.76 x 1,387.26 um
[[goal]]
figure = "die_area_um2"
min = 2871245
max = 2871345

# workload energy per clock cycle: at most 458 pJ, the six-lane grades' bar
[[goal]]
figure = "energy_per_cycle_pj"
value = "power_mw * period_ns"
max = 458
