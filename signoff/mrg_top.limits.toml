# Merger top level: four merge slices, top merge, rule limits and result queue
kind = "block"
kit = "asap7"
cells = 34000                  # ceiling: twice the top's own 17,000-cell estimate

[limits]
ir_drop_pct = 1.5              # the top's share of the 2% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.port]]
name = "lane_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "result_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.355]

[[timing.port]]
name = "ring_in*"
modes = ["func"]
input_ns = [0.0, 1.6]

[[timing.port]]
name = "ring_out*"
modes = ["func"]
output_ns = [0.0, 1.6]

[power]
macro_mw.fakeregfile_128x64 = 4.0
macro_mw.fakeram_256x64 = 5.0
macro_mw.fakeram7_2048x39 = 8.0

[[goal]]
figure = "bench_results_per_kcycle"    # one result a cycle, 72 Gb/s at 1.125 GHz
min = 1000

[[goal]]
figure = "die_area_um2"        # outline at RTL freeze: 575.91 x 174.42 um, four slices in a row, rule table height
max = 100500
