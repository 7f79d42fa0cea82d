# Merge slice, hardened partition: four copies at the top
kind = "block"
kit = "asap7"
cells = 44000                  # ceiling: twice the 22,000-cell estimate

[limits]
ir_drop_pct = 0.5              # the slice's share of the 2% per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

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

[power]
macro_mw.fakeregfile_128x64 = 4.0

[[goal]]
figure = "die_area_um2"        # outline at RTL freeze: 128.52 x 64.26 um, 54% starting utilization
max = 8260
