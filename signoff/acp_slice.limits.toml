kind = "block"
kit = "asap7"
cells = 52000                   # twice the planned 26,000

[limits]
ir_drop_pct = 0.4               # slice share of 3% at 1.25 times virus power

[routing]
top_layer = "M6"
top_supply_layer = "M7"

# scan shift: every clock at 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["clk"]
modes = ["func", "bist"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.035]

[power]
workload = "test=virus"
macro_mw = { fakeram_256x128 = 2.5, fakeram7_256x32 = 1.0 }

# outline, fixed at RTL freeze: 200 x 100 um, four by two bump pitches, the whole-pitch
# outline whose routed utilization comes nearest the specification's 53%
[[goal]]
figure = "die_area_um2"
min = 20000
max = 20000
