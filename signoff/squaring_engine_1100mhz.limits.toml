# Squaring engine sign-off limits, 1.1 GHz speed grade
# The layout of the 850 MHz and 1 GHz grades, with the core clock at 1.1 GHz.
# Port budgets keep their absolute values, as in the 1 GHz grade, since the
# neighbours' share of the period does not shrink with the block's clock.
kind = "block"
kit = "asap7"

# Ceiling on the synthesized size, as for the other grades
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Each SRAM at full rate: 3 mW at 850 MHz, scaled to 1.1 GHz and rounded up
[power.macro_mw]
fakeram_256x64 = 3.9

# Core clock: 1.1 GHz
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.909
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

# Time a squaring takes on the sustained workload: the faster bin must be
# at least 7% faster than the 1 GHz grade's 2,803 ns
[[goal]]
figure = "squaring_time_ns"
value = "bench_cycles_per_squaring * period_core_clk_ns"
max = 2600

# Outline of release 2.0 and 2.1: 1.6:1 core of 194.292 x 120.960 um, die 198.612 x 125.280 um
[[goal]]
figure = "die_area_um2"
max = 24883.3

# Power of a copy at TT on the sustained workload: release 2.1 at 1 GHz
# (42.8 mW) scaled to 1.1 GHz is about 46.6 mW with the SRAMs at 3.9 mW;
# the rest is room for the faster cells, and a layout that lost the
# register gates (about 10.6 mW at 1.1 GHz) fails it
[[goal]]
figure = "power_mw"
max = 50.0
