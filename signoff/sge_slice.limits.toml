# Tamarack-SGE slice: limits from the specification
# cells is the planned count for the size check, twice the first estimate
# of 38,000, since synthesis settings alone move the count by half

kind = "block"
kit = "asap7"
cells = 76000

[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.714
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# the slice takes 1.0% of the 3% static drop per rail, the top 2.0%
[limits]
ir_drop_pct = 1.0

# each SRAM taken as 3 mW
[power]
macro_mw = { fakeregfile_128x64 = 3.0 }

# values per cycle per lane, lines resident, FOR 12-bit at 10% selection
[[goal]]
figure = "bench_gather_rate"
min = 0.6

# outline at RTL freeze: 91.584 x 265.680 um, 62.1% at the start of placement
[[goal]]
figure = "die_area_um2"
min = 24000
max = 24450
