# Squaring engine sign-off limits, from the block specification
kind = "block"
kit = "asap7"

# Ceiling on the synthesized size; the specification estimates about 50,000 placed instances
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Each SRAM is taken at 3 mW at full rate for the drop analysis
[power.macro_mw]
fakeram_256x64 = 3.0

# Core clock: 850 MHz
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

# APB clock: 100 MHz, asynchronous to the core clock
[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Scan shift: every clock at 100 MHz from the tester
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Form input and result streams; the neighbours are adjacent
[[timing.port]]
name = "form_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.530]

# APB
[[timing.port]]
name = "apb_p*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Clocks, resets and scan ports in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Sustained workload, with four or more lanes
[[goal]]
figure = "bench_cycles_per_squaring"
max = 3000

# Outline of the smaller derivative: 10% below the 27,648.1 um2 fixed at RTL freeze.
# A 1.6:1 core of 194.292 x 120.960 um gives a die of 198.612 x 125.280 um
[[goal]]
figure = "die_area_um2"
max = 24883.3

# Power recovery: 10% below the 55.5 mW of the 2.0 layout at TT on the sustained workload
[[goal]]
figure = "power_mw"
max = 50.0
