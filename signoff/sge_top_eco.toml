# ============================================================================
# sge_top_eco.toml: sign-off configuration of the top after the kit update
# ============================================================================

include  = "signoff/sge_top.limits.toml"
design   = "designs/sge_top.json"
# The top holds eight slices flat in its layout, about 740,000 cells. Its
# DRC alone runs the deck on 505 windows and takes hours with every core.
patience = 10

[vars]
build       = "build/eco/sge_top"
frozen      = "build/sge_top"
slice_views = "build/eco/sge_slice"
kit         = "build/eco/kit"

# The ECO changes no logic, so its netlist is compared with the frozen
# top's synthesis.
[files]
synth = "$frozen/synth/sge_top.v"
def   = "$build/6_final.def"
gds   = "$build/6_final.gds"

# ============================================================================
# Corners at the new capacitance
# ============================================================================
[[corner]]
name = "SS"
rcx  = "$kit/rcx_patterns.rules"

[[corner]]
name = "TT"
rcx  = "$kit/rcx_patterns.rules"

[[corner]]
name = "FF"
rcx  = "$kit/rcx_patterns.rules"

# ============================================================================
# Frozen top
# ============================================================================
# Pins, their order along each edge and the outline are what the chip's
# floorplan was built against. The memory and result stages were placed up
# to 98% in the frozen top, so the ECO's repair must move cells there to
# make room, and the placement of standard cells is not kept. The eight
# slices are fixed and the grid is not rebuilt; the project's change count
# holds the slices to their frozen places.
[frozen]
start  = "$frozen/6_final.def"
keep   = ["pins", "pin_order", "outline"]
reason = "the chip's floorplan takes the top's pins and outline as given"

# ============================================================================
# Modes
# ============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/sge_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sge_top.shift.sdc"]

# ============================================================================
# Port budgets
# ============================================================================
# Scan chain ends sit on the west edge with the selection links, and take
# the same share of the core cycle in functional mode.
[[timing.port]]
name      = ["scan_in", "scan_out"]
modes     = ["func"]
input_ns  = [0.0, 0.357]
output_ns = [0.0, 0.357]

# ============================================================================
# Macros
# ============================================================================
# The kit's model of the register file is single-ported, so the project's
# 1R1W model stands in for it.
[[macro]]
name  = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

# The slice after its own ECO, with views at the new capacitance
[[macro]]
name = "sge_slice"
lef  = "$slice_views/sge_slice.lef"
gds  = "$slice_views/6_final.gds"
lib  = { slow = "$slice_views/sge_slice_SS.lib", typical = "$slice_views/sge_slice_TT.lib", fast = "$slice_views/sge_slice_FF.lib" }

# ============================================================================
# Scan
# ============================================================================
[[inserted]]
hold   = { scan_en = 0, "sge_slice/scan_in" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped to scan flops after the floorplan and stitched after placement, and the top's chains pass through the slices' chains, whose inputs the RTL ties to 0"

# ============================================================================
# Structure
# ============================================================================
[[allow]]
what   = "latch"
names  = ["scan_lockup_0"]
reason = "lockup latch between the APB flops at the head of scan chain 0 and the core flops after them"

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words, so the byte offset bits of the address are ignored"

# ============================================================================
# Crossings
# ============================================================================
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "the core reset is asserted asynchronously into u_core_reset_sync and released on clk"

[[crossing]]
scheme = "reset"
from   = ["apb_presetn"]
modes  = ["func"]
reason = "the APB reset is asserted asynchronously into u_apb_reset_sync and released on apb_pclk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc.request_q"]
reason = "register access request, a level held until acknowledged, into the core domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc.acknowledge_q"]
reason = "register access acknowledge, a level held until the request falls, into the APB domain"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc.request_write_q", "u_cdc.request_address_q", "u_cdc.request_wdata_q"]
reason = "request data held in the APB domain and loaded on the rising edge of the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc.response_data_q"]
reason = "read data held in the core domain and loaded while the synchronized acknowledge is high"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc.core_ready_q"]
reason = "STATUS.CORE_READY, a level that changes only at a core reset"

[[crossing]]
scheme = "synchroniser"
from   = ["u_job_dist.busy_q"]
reason = "STATUS.BUSY, one synchronizer per slice bit, each a level held for a whole job"

# ============================================================================
# Power
# ============================================================================
# Bumps stand on a 50 um grid over the die, VDD and VSS alternating, each a
# 16 um pad over the M9 straps of its net. The ECO keeps the grid, so the
# feed points are those of the frozen top.
[power]
# --- bump sources, generated by scripts/bump_sources.py; do not edit ---
sources.VDD = [["M9", 37.700, 43.370], ["M9", 26.900, 43.370], ["M9", 134.900, 43.370], ["M9", 124.100, 43.370], ["M9", 232.100, 43.370], ["M9", 329.300, 43.370], ["M9", 437.300, 43.370], ["M9", 426.500, 43.370], ["M9", 534.500, 43.370], ["M9", 523.700, 43.370], ["M9", 631.700, 43.370], ["M9", 728.900, 43.370], ["M9", 836.900, 43.370], ["M9", 826.100, 43.370], ["M9", 80.900, 93.370], ["M9", 188.900, 93.370], ["M9", 178.100, 93.370], ["M9", 286.100, 93.370], ["M9", 275.300, 93.370], ["M9", 383.300, 93.370], ["M9", 480.500, 93.370], ["M9", 588.500, 93.370], ["M9", 577.700, 93.370], ["M9", 685.700, 93.370], ["M9", 674.900, 93.370], ["M9", 782.900, 93.370], ["M9", 37.700, 143.370], ["M9", 26.900, 143.370], ["M9", 134.900, 143.370], ["M9", 124.100, 143.370], ["M9", 232.100, 143.370], ["M9", 329.300, 143.370], ["M9", 437.300, 143.370], ["M9", 426.500, 143.370], ["M9", 534.500, 143.370], ["M9", 523.700, 143.370], ["M9", 631.700, 143.370], ["M9", 728.900, 143.370], ["M9", 836.900, 143.370], ["M9", 826.100, 143.370], ["M9", 80.900, 193.370], ["M9", 188.900, 193.370], ["M9", 178.100, 193.370], ["M9", 286.100, 193.370], ["M9", 275.300, 193.370], ["M9", 383.300, 193.370], ["M9", 480.500, 193.370], ["M9", 588.500, 193.370], ["M9", 577.700, 193.370], ["M9", 685.700, 193.370], ["M9", 674.900, 193.370], ["M9", 782.900, 193.370], ["M9", 37.700, 243.370], ["M9", 26.900, 243.370], ["M9", 134.900, 243.370], ["M9", 124.100, 243.370], ["M9", 232.100, 243.370], ["M9", 329.300, 243.370], ["M9", 437.300, 243.370], ["M9", 426.500, 243.370], ["M9", 534.500, 243.370], ["M9", 523.700, 243.370], ["M9", 631.700, 243.370], ["M9", 728.900, 243.370], ["M9", 836.900, 243.370], ["M9", 826.100, 243.370]]
sources.VSS = [["M9", 89.100, 43.370], ["M9", 78.300, 43.370], ["M9", 186.300, 43.370], ["M9", 175.500, 43.370], ["M9", 283.500, 43.370], ["M9", 380.700, 43.370], ["M9", 488.700, 43.370], ["M9", 477.900, 43.370], ["M9", 585.900, 43.370], ["M9", 575.100, 43.370], ["M9", 683.100, 43.370], ["M9", 780.300, 43.370], ["M9", 35.100, 93.370], ["M9", 24.300, 93.370], ["M9", 132.300, 93.370], ["M9", 229.500, 93.370], ["M9", 337.500, 93.370], ["M9", 326.700, 93.370], ["M9", 434.700, 93.370], ["M9", 423.900, 93.370], ["M9", 531.900, 93.370], ["M9", 629.100, 93.370], ["M9", 737.100, 93.370], ["M9", 726.300, 93.370], ["M9", 834.300, 93.370], ["M9", 823.500, 93.370], ["M9", 89.100, 143.370], ["M9", 78.300, 143.370], ["M9", 186.300, 143.370], ["M9", 175.500, 143.370], ["M9", 283.500, 143.370], ["M9", 380.700, 143.370], ["M9", 488.700, 143.370], ["M9", 477.900, 143.370], ["M9", 585.900, 143.370], ["M9", 575.100, 143.370], ["M9", 683.100, 143.370], ["M9", 780.300, 143.370], ["M9", 35.100, 193.370], ["M9", 24.300, 193.370], ["M9", 132.300, 193.370], ["M9", 229.500, 193.370], ["M9", 337.500, 193.370], ["M9", 326.700, 193.370], ["M9", 434.700, 193.370], ["M9", 423.900, 193.370], ["M9", 531.900, 193.370], ["M9", 629.100, 193.370], ["M9", 737.100, 193.370], ["M9", 726.300, 193.370], ["M9", 834.300, 193.370], ["M9", 823.500, 193.370], ["M9", 89.100, 243.370], ["M9", 78.300, 243.370], ["M9", 186.300, 243.370], ["M9", 175.500, 243.370], ["M9", 283.500, 243.370], ["M9", 380.700, 243.370], ["M9", 488.700, 243.370], ["M9", 477.900, 243.370], ["M9", 585.900, 243.370], ["M9", 575.100, 243.370], ["M9", 683.100, 243.370], ["M9", 780.300, 243.370]]
# --- end of bump sources ---

# ============================================================================
# Coverage
# ============================================================================
[[coverage.exclude]]
module = "sge_mapper"
text   = ["b_last_line[s] = 13'(b_line_a[s] > b_line_b[s] ? b_line_a[s] : b_line_b[s]);"]
reason = "the second byte of a BSS pair lies N bytes after the first within a job of 13 address bits, so its line is never the lower one"

# ============================================================================
# ECO targets
# ============================================================================
# Instances that the ECO added, removed, resized or moved, as a share of the
# frozen top's cells. The bound of 8% binds each slice, and the top is held
# to it as well. A cell both resized and moved counts twice. Banned
# instances have no figure of the sign-off, so the project's banned-cell
# check holds the ECO netlist to none.
[[goal]]
figure = "eco_changed_cells_pct"
value  = "100 * (cells_added + cells_removed + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed)"
max    = 8
