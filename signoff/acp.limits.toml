kind = "block"
kit = "asap7"
cells = 36000                   # own cells, twice the planned 18,000

[limits]
ir_drop_pct = 2.0               # top share of 3% at 1.25 times virus power

[routing]
top_layer = "M7"
top_supply_layer = "M9"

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

[[timing.clock]]
name = ["pclk"]
modes = ["func", "bist"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# events
[[timing.port]]
name = ["evt_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# completions
[[timing.port]]
name = ["cpl_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.68]
output_ns = [0.0, 0.68]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# credits
[[timing.port]]
name = ["crd_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# apb
[[timing.port]]
name = ["apb_*"]
modes = ["func", "bist"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# clocks, resets and test pins outside shift
[[timing.port]]
name = ["*"]
modes = ["func", "bist"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[power]
workload = "test=virus"
macro_mw = { fakeram_256x64 = 1.5 }

# one event every cycle, sustained
[[goal]]
figure = "bench_events_per_kcycle"
min = 990
