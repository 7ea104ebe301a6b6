# kvsched_eco: the kit update taken by ECO, held to the same targets as kvsched
kind = "block"
kit = "asap7"

# planned size is about 50,000 instances; this is a ceiling at twice that
cells = 100000

[limits]
ir_drop_pct = 3

# m8 and m9 carry power only
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# estimate for each register-file macro
[power]
macro_mw.fakeregfile_64x64 = 2.0

# clk_core
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# request parser
[[timing.port]]
name = "west_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.560]

# response builder
[[timing.port]]
name = "east_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.560]

# hash-table engine
[[timing.port]]
name = "south_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.680]
output_ns = [0.0, 0.680]

# scan and reset
[[timing.port]]
name = "scan_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "rst_n"
modes = ["func", "shift"]
input_ns = [0.0, 0.500]

# drivers and loads of every port, the clock included
[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# 533 M ops/s at the 1:1 get/set mix
[[goal]]
figure = "bench_mops"
min = 533

# forwarded get, west to east, without contention
[[goal]]
figure = "bench_fwd_get_cycles"
max = 9

# outline fixed at the RTL freeze: die 220.32 x 112.32 um, core 216.00 x 108.00 um
[[goal]]
figure = "die_area_um2"
max = 24747
