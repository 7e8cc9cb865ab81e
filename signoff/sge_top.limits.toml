# Tamarack-SGE top: limits from the specification
# cells is the planned count for the size check, twice the first estimate
# of 32,000 in the plan for the top's own logic

kind = "block"
kit = "asap7"
cells = 64000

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

[[timing.clock]]
name = ["apb_pclk"]
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

[[timing.port]]
name = ["mem*"]
modes = ["func"]
input_ns = [0.0, 0.321]
output_ns = [0.0, 0.321]

[[timing.port]]
name = ["sel*"]
modes = ["func"]
input_ns = [0.0, 0.357]
output_ns = [0.0, 0.357]

[[timing.port]]
name = ["job_*"]
modes = ["func"]
input_ns = [0.0, 0.357]
output_ns = [0.0, 0.357]

[[timing.port]]
name = ["res*"]
modes = ["func"]
input_ns = [0.0, 0.286]
output_ns = [0.0, 0.286]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# the top takes 2.0% of the 3% static drop per rail, the slice 1.0%
[limits]
ir_drop_pct = 2.0

# values per cycle per lane, lines resident, FOR 12-bit at 10% selection
[[goal]]
figure = "bench_gather_rate"
min = 0.6

# outline at RTL freeze: 862.920 x 286.740 um, eight slices in a row and the
# keep-out column at the east end
[[goal]]
figure = "die_area_um2"
max = 250000
