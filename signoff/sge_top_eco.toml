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
sources.VDD = [["M9", 26.900, 36.305], ["M9", 37.700, 36.305], ["M9", 134.900, 36.305], ["M9", 232.100, 36.305], ["M9", 329.300, 36.305], ["M9", 340.100, 36.305], ["M9", 426.500, 36.305], ["M9", 437.300, 36.305], ["M9", 534.500, 36.305], ["M9", 631.700, 36.305], ["M9", 728.900, 36.305], ["M9", 739.700, 36.305], ["M9", 826.100, 36.305], ["M9", 836.900, 36.305], ["M9", 26.900, 37.905], ["M9", 37.700, 37.905], ["M9", 134.900, 37.905], ["M9", 232.100, 37.905], ["M9", 329.300, 37.905], ["M9", 340.100, 37.905], ["M9", 426.500, 37.905], ["M9", 437.300, 37.905], ["M9", 534.500, 37.905], ["M9", 631.700, 37.905], ["M9", 728.900, 37.905], ["M9", 739.700, 37.905], ["M9", 826.100, 37.905], ["M9", 836.900, 37.905], ["M9", 26.900, 39.505], ["M9", 37.700, 39.505], ["M9", 134.900, 39.505], ["M9", 232.100, 39.505], ["M9", 329.300, 39.505], ["M9", 340.100, 39.505], ["M9", 426.500, 39.505], ["M9", 437.300, 39.505], ["M9", 534.500, 39.505], ["M9", 631.700, 39.505], ["M9", 728.900, 39.505], ["M9", 739.700, 39.505], ["M9", 826.100, 39.505], ["M9", 836.900, 39.505], ["M9", 26.900, 41.105], ["M9", 37.700, 41.105], ["M9", 134.900, 41.105], ["M9", 232.100, 41.105], ["M9", 329.300, 41.105], ["M9", 340.100, 41.105], ["M9", 426.500, 41.105], ["M9", 437.300, 41.105], ["M9", 534.500, 41.105], ["M9", 631.700, 41.105], ["M9", 728.900, 41.105], ["M9", 739.700, 41.105], ["M9", 826.100, 41.105], ["M9", 836.900, 41.105], ["M9", 26.900, 42.705], ["M9", 37.700, 42.705], ["M9", 134.900, 42.705], ["M9", 232.100, 42.705], ["M9", 329.300, 42.705], ["M9", 340.100, 42.705], ["M9", 426.500, 42.705], ["M9", 437.300, 42.705], ["M9", 534.500, 42.705], ["M9", 631.700, 42.705], ["M9", 728.900, 42.705], ["M9", 739.700, 42.705], ["M9", 826.100, 42.705], ["M9", 836.900, 42.705], ["M9", 26.900, 44.305], ["M9", 37.700, 44.305], ["M9", 134.900, 44.305], ["M9", 232.100, 44.305], ["M9", 329.300, 44.305], ["M9", 340.100, 44.305], ["M9", 426.500, 44.305], ["M9", 437.300, 44.305], ["M9", 534.500, 44.305], ["M9", 631.700, 44.305], ["M9", 728.900, 44.305], ["M9", 739.700, 44.305], ["M9", 826.100, 44.305], ["M9", 836.900, 44.305], ["M9", 26.900, 45.905], ["M9", 37.700, 45.905], ["M9", 134.900, 45.905], ["M9", 232.100, 45.905], ["M9", 329.300, 45.905], ["M9", 340.100, 45.905], ["M9", 426.500, 45.905], ["M9", 437.300, 45.905], ["M9", 534.500, 45.905], ["M9", 631.700, 45.905], ["M9", 728.900, 45.905], ["M9", 739.700, 45.905], ["M9", 826.100, 45.905], ["M9", 836.900, 45.905], ["M9", 26.900, 47.505], ["M9", 37.700, 47.505], ["M9", 134.900, 47.505], ["M9", 232.100, 47.505], ["M9", 329.300, 47.505], ["M9", 340.100, 47.505], ["M9", 426.500, 47.505], ["M9", 437.300, 47.505], ["M9", 534.500, 47.505], ["M9", 631.700, 47.505], ["M9", 728.900, 47.505], ["M9", 739.700, 47.505], ["M9", 826.100, 47.505], ["M9", 836.900, 47.505], ["M9", 26.900, 49.105], ["M9", 37.700, 49.105], ["M9", 134.900, 49.105], ["M9", 232.100, 49.105], ["M9", 329.300, 49.105], ["M9", 340.100, 49.105], ["M9", 426.500, 49.105], ["M9", 437.300, 49.105], ["M9", 534.500, 49.105], ["M9", 631.700, 49.105], ["M9", 728.900, 49.105], ["M9", 739.700, 49.105], ["M9", 826.100, 49.105], ["M9", 836.900, 49.105], ["M9", 26.900, 50.705], ["M9", 37.700, 50.705], ["M9", 134.900, 50.705], ["M9", 232.100, 50.705], ["M9", 329.300, 50.705], ["M9", 340.100, 50.705], ["M9", 426.500, 50.705], ["M9", 437.300, 50.705], ["M9", 534.500, 50.705], ["M9", 631.700, 50.705], ["M9", 728.900, 50.705], ["M9", 739.700, 50.705], ["M9", 826.100, 50.705], ["M9", 836.900, 50.705], ["M9", 80.900, 86.305], ["M9", 178.100, 86.305], ["M9", 188.900, 86.305], ["M9", 286.100, 86.305], ["M9", 383.300, 86.305], ["M9", 480.500, 86.305], ["M9", 491.300, 86.305], ["M9", 577.700, 86.305], ["M9", 588.500, 86.305], ["M9", 685.700, 86.305], ["M9", 782.900, 86.305], ["M9", 80.900, 87.905], ["M9", 178.100, 87.905], ["M9", 188.900, 87.905], ["M9", 286.100, 87.905], ["M9", 383.300, 87.905], ["M9", 480.500, 87.905], ["M9", 491.300, 87.905], ["M9", 577.700, 87.905], ["M9", 588.500, 87.905], ["M9", 685.700, 87.905], ["M9", 782.900, 87.905], ["M9", 80.900, 89.505], ["M9", 178.100, 89.505], ["M9", 188.900, 89.505], ["M9", 286.100, 89.505], ["M9", 383.300, 89.505], ["M9", 480.500, 89.505], ["M9", 491.300, 89.505], ["M9", 577.700, 89.505], ["M9", 588.500, 89.505], ["M9", 685.700, 89.505], ["M9", 782.900, 89.505], ["M9", 80.900, 91.105], ["M9", 178.100, 91.105], ["M9", 188.900, 91.105], ["M9", 286.100, 91.105], ["M9", 383.300, 91.105], ["M9", 480.500, 91.105], ["M9", 491.300, 91.105], ["M9", 577.700, 91.105], ["M9", 588.500, 91.105], ["M9", 685.700, 91.105], ["M9", 782.900, 91.105], ["M9", 80.900, 92.705], ["M9", 178.100, 92.705], ["M9", 188.900, 92.705], ["M9", 286.100, 92.705], ["M9", 383.300, 92.705], ["M9", 480.500, 92.705], ["M9", 491.300, 92.705], ["M9", 577.700, 92.705], ["M9", 588.500, 92.705], ["M9", 685.700, 92.705], ["M9", 782.900, 92.705], ["M9", 80.900, 94.305], ["M9", 178.100, 94.305], ["M9", 188.900, 94.305], ["M9", 286.100, 94.305], ["M9", 383.300, 94.305], ["M9", 480.500, 94.305], ["M9", 491.300, 94.305], ["M9", 577.700, 94.305], ["M9", 588.500, 94.305], ["M9", 685.700, 94.305], ["M9", 782.900, 94.305], ["M9", 80.900, 95.905], ["M9", 178.100, 95.905], ["M9", 188.900, 95.905], ["M9", 286.100, 95.905], ["M9", 383.300, 95.905], ["M9", 480.500, 95.905], ["M9", 491.300, 95.905], ["M9", 577.700, 95.905], ["M9", 588.500, 95.905], ["M9", 685.700, 95.905], ["M9", 782.900, 95.905], ["M9", 80.900, 97.505], ["M9", 178.100, 97.505], ["M9", 188.900, 97.505], ["M9", 286.100, 97.505], ["M9", 383.300, 97.505], ["M9", 480.500, 97.505], ["M9", 491.300, 97.505], ["M9", 577.700, 97.505], ["M9", 588.500, 97.505], ["M9", 685.700, 97.505], ["M9", 782.900, 97.505], ["M9", 80.900, 99.105], ["M9", 178.100, 99.105], ["M9", 188.900, 99.105], ["M9", 286.100, 99.105], ["M9", 383.300, 99.105], ["M9", 480.500, 99.105], ["M9", 491.300, 99.105], ["M9", 577.700, 99.105], ["M9", 588.500, 99.105], ["M9", 685.700, 99.105], ["M9", 782.900, 99.105], ["M9", 80.900, 100.705], ["M9", 178.100, 100.705], ["M9", 188.900, 100.705], ["M9", 286.100, 100.705], ["M9", 383.300, 100.705], ["M9", 480.500, 100.705], ["M9", 491.300, 100.705], ["M9", 577.700, 100.705], ["M9", 588.500, 100.705], ["M9", 685.700, 100.705], ["M9", 782.900, 100.705], ["M9", 26.900, 136.305], ["M9", 37.700, 136.305], ["M9", 134.900, 136.305], ["M9", 232.100, 136.305], ["M9", 329.300, 136.305], ["M9", 340.100, 136.305], ["M9", 426.500, 136.305], ["M9", 437.300, 136.305], ["M9", 534.500, 136.305], ["M9", 631.700, 136.305], ["M9", 728.900, 136.305], ["M9", 739.700, 136.305], ["M9", 826.100, 136.305], ["M9", 836.900, 136.305], ["M9", 26.900, 137.905], ["M9", 37.700, 137.905], ["M9", 134.900, 137.905], ["M9", 232.100, 137.905], ["M9", 329.300, 137.905], ["M9", 340.100, 137.905], ["M9", 426.500, 137.905], ["M9", 437.300, 137.905], ["M9", 534.500, 137.905], ["M9", 631.700, 137.905], ["M9", 728.900, 137.905], ["M9", 739.700, 137.905], ["M9", 826.100, 137.905], ["M9", 836.900, 137.905], ["M9", 26.900, 139.505], ["M9", 37.700, 139.505], ["M9", 134.900, 139.505], ["M9", 232.100, 139.505], ["M9", 329.300, 139.505], ["M9", 340.100, 139.505], ["M9", 426.500, 139.505], ["M9", 437.300, 139.505], ["M9", 534.500, 139.505], ["M9", 631.700, 139.505], ["M9", 728.900, 139.505], ["M9", 739.700, 139.505], ["M9", 826.100, 139.505], ["M9", 836.900, 139.505], ["M9", 26.900, 141.105], ["M9", 37.700, 141.105], ["M9", 134.900, 141.105], ["M9", 232.100, 141.105], ["M9", 329.300, 141.105], ["M9", 340.100, 141.105], ["M9", 426.500, 141.105], ["M9", 437.300, 141.105], ["M9", 534.500, 141.105], ["M9", 631.700, 141.105], ["M9", 728.900, 141.105], ["M9", 739.700, 141.105], ["M9", 826.100, 141.105], ["M9", 836.900, 141.105], ["M9", 26.900, 142.705], ["M9", 37.700, 142.705], ["M9", 134.900, 142.705], ["M9", 232.100, 142.705], ["M9", 329.300, 142.705], ["M9", 340.100, 142.705], ["M9", 426.500, 142.705], ["M9", 437.300, 142.705], ["M9", 534.500, 142.705], ["M9", 631.700, 142.705], ["M9", 728.900, 142.705], ["M9", 739.700, 142.705], ["M9", 826.100, 142.705], ["M9", 836.900, 142.705], ["M9", 26.900, 144.305], ["M9", 37.700, 144.305], ["M9", 134.900, 144.305], ["M9", 232.100, 144.305], ["M9", 329.300, 144.305], ["M9", 340.100, 144.305], ["M9", 426.500, 144.305], ["M9", 437.300, 144.305], ["M9", 534.500, 144.305], ["M9", 631.700, 144.305], ["M9", 728.900, 144.305], ["M9", 739.700, 144.305], ["M9", 826.100, 144.305], ["M9", 836.900, 144.305], ["M9", 26.900, 145.905], ["M9", 37.700, 145.905], ["M9", 134.900, 145.905], ["M9", 232.100, 145.905], ["M9", 329.300, 145.905], ["M9", 340.100, 145.905], ["M9", 426.500, 145.905], ["M9", 437.300, 145.905], ["M9", 534.500, 145.905], ["M9", 631.700, 145.905], ["M9", 728.900, 145.905], ["M9", 739.700, 145.905], ["M9", 826.100, 145.905], ["M9", 836.900, 145.905], ["M9", 26.900, 147.505], ["M9", 37.700, 147.505], ["M9", 134.900, 147.505], ["M9", 232.100, 147.505], ["M9", 329.300, 147.505], ["M9", 340.100, 147.505], ["M9", 426.500, 147.505], ["M9", 437.300, 147.505], ["M9", 534.500, 147.505], ["M9", 631.700, 147.505], ["M9", 728.900, 147.505], ["M9", 739.700, 147.505], ["M9", 826.100, 147.505], ["M9", 836.900, 147.505], ["M9", 26.900, 149.105], ["M9", 37.700, 149.105], ["M9", 134.900, 149.105], ["M9", 232.100, 149.105], ["M9", 329.300, 149.105], ["M9", 340.100, 149.105], ["M9", 426.500, 149.105], ["M9", 437.300, 149.105], ["M9", 534.500, 149.105], ["M9", 631.700, 149.105], ["M9", 728.900, 149.105], ["M9", 739.700, 149.105], ["M9", 826.100, 149.105], ["M9", 836.900, 149.105], ["M9", 26.900, 150.705], ["M9", 37.700, 150.705], ["M9", 134.900, 150.705], ["M9", 232.100, 150.705], ["M9", 329.300, 150.705], ["M9", 340.100, 150.705], ["M9", 426.500, 150.705], ["M9", 437.300, 150.705], ["M9", 534.500, 150.705], ["M9", 631.700, 150.705], ["M9", 728.900, 150.705], ["M9", 739.700, 150.705], ["M9", 826.100, 150.705], ["M9", 836.900, 150.705], ["M9", 80.900, 186.305], ["M9", 178.100, 186.305], ["M9", 188.900, 186.305], ["M9", 286.100, 186.305], ["M9", 383.300, 186.305], ["M9", 480.500, 186.305], ["M9", 491.300, 186.305], ["M9", 577.700, 186.305], ["M9", 588.500, 186.305], ["M9", 685.700, 186.305], ["M9", 782.900, 186.305], ["M9", 80.900, 187.905], ["M9", 178.100, 187.905], ["M9", 188.900, 187.905], ["M9", 286.100, 187.905], ["M9", 383.300, 187.905], ["M9", 480.500, 187.905], ["M9", 491.300, 187.905], ["M9", 577.700, 187.905], ["M9", 588.500, 187.905], ["M9", 685.700, 187.905], ["M9", 782.900, 187.905], ["M9", 80.900, 189.505], ["M9", 178.100, 189.505], ["M9", 188.900, 189.505], ["M9", 286.100, 189.505], ["M9", 383.300, 189.505], ["M9", 480.500, 189.505], ["M9", 491.300, 189.505], ["M9", 577.700, 189.505], ["M9", 588.500, 189.505], ["M9", 685.700, 189.505], ["M9", 782.900, 189.505], ["M9", 80.900, 191.105], ["M9", 178.100, 191.105], ["M9", 188.900, 191.105], ["M9", 286.100, 191.105], ["M9", 383.300, 191.105], ["M9", 480.500, 191.105], ["M9", 491.300, 191.105], ["M9", 577.700, 191.105], ["M9", 588.500, 191.105], ["M9", 685.700, 191.105], ["M9", 782.900, 191.105], ["M9", 80.900, 192.705], ["M9", 178.100, 192.705], ["M9", 188.900, 192.705], ["M9", 286.100, 192.705], ["M9", 383.300, 192.705], ["M9", 480.500, 192.705], ["M9", 491.300, 192.705], ["M9", 577.700, 192.705], ["M9", 588.500, 192.705], ["M9", 685.700, 192.705], ["M9", 782.900, 192.705], ["M9", 80.900, 194.305], ["M9", 178.100, 194.305], ["M9", 188.900, 194.305], ["M9", 286.100, 194.305], ["M9", 383.300, 194.305], ["M9", 480.500, 194.305], ["M9", 491.300, 194.305], ["M9", 577.700, 194.305], ["M9", 588.500, 194.305], ["M9", 685.700, 194.305], ["M9", 782.900, 194.305], ["M9", 80.900, 195.905], ["M9", 178.100, 195.905], ["M9", 188.900, 195.905], ["M9", 286.100, 195.905], ["M9", 383.300, 195.905], ["M9", 480.500, 195.905], ["M9", 491.300, 195.905], ["M9", 577.700, 195.905], ["M9", 588.500, 195.905], ["M9", 685.700, 195.905], ["M9", 782.900, 195.905], ["M9", 80.900, 197.505], ["M9", 178.100, 197.505], ["M9", 188.900, 197.505], ["M9", 286.100, 197.505], ["M9", 383.300, 197.505], ["M9", 480.500, 197.505], ["M9", 491.300, 197.505], ["M9", 577.700, 197.505], ["M9", 588.500, 197.505], ["M9", 685.700, 197.505], ["M9", 782.900, 197.505], ["M9", 80.900, 199.105], ["M9", 178.100, 199.105], ["M9", 188.900, 199.105], ["M9", 286.100, 199.105], ["M9", 383.300, 199.105], ["M9", 480.500, 199.105], ["M9", 491.300, 199.105], ["M9", 577.700, 199.105], ["M9", 588.500, 199.105], ["M9", 685.700, 199.105], ["M9", 782.900, 199.105], ["M9", 80.900, 200.705], ["M9", 178.100, 200.705], ["M9", 188.900, 200.705], ["M9", 286.100, 200.705], ["M9", 383.300, 200.705], ["M9", 480.500, 200.705], ["M9", 491.300, 200.705], ["M9", 577.700, 200.705], ["M9", 588.500, 200.705], ["M9", 685.700, 200.705], ["M9", 782.900, 200.705], ["M9", 26.900, 236.305], ["M9", 37.700, 236.305], ["M9", 134.900, 236.305], ["M9", 232.100, 236.305], ["M9", 329.300, 236.305], ["M9", 340.100, 236.305], ["M9", 426.500, 236.305], ["M9", 437.300, 236.305], ["M9", 534.500, 236.305], ["M9", 631.700, 236.305], ["M9", 728.900, 236.305], ["M9", 739.700, 236.305], ["M9", 826.100, 236.305], ["M9", 836.900, 236.305], ["M9", 26.900, 237.905], ["M9", 37.700, 237.905], ["M9", 134.900, 237.905], ["M9", 232.100, 237.905], ["M9", 329.300, 237.905], ["M9", 340.100, 237.905], ["M9", 426.500, 237.905], ["M9", 437.300, 237.905], ["M9", 534.500, 237.905], ["M9", 631.700, 237.905], ["M9", 728.900, 237.905], ["M9", 739.700, 237.905], ["M9", 826.100, 237.905], ["M9", 836.900, 237.905], ["M9", 26.900, 239.505], ["M9", 37.700, 239.505], ["M9", 134.900, 239.505], ["M9", 232.100, 239.505], ["M9", 329.300, 239.505], ["M9", 340.100, 239.505], ["M9", 426.500, 239.505], ["M9", 437.300, 239.505], ["M9", 534.500, 239.505], ["M9", 631.700, 239.505], ["M9", 728.900, 239.505], ["M9", 739.700, 239.505], ["M9", 826.100, 239.505], ["M9", 836.900, 239.505], ["M9", 26.900, 241.105], ["M9", 37.700, 241.105], ["M9", 134.900, 241.105], ["M9", 232.100, 241.105], ["M9", 329.300, 241.105], ["M9", 340.100, 241.105], ["M9", 426.500, 241.105], ["M9", 437.300, 241.105], ["M9", 534.500, 241.105], ["M9", 631.700, 241.105], ["M9", 728.900, 241.105], ["M9", 739.700, 241.105], ["M9", 826.100, 241.105], ["M9", 836.900, 241.105], ["M9", 26.900, 242.705], ["M9", 37.700, 242.705], ["M9", 134.900, 242.705], ["M9", 232.100, 242.705], ["M9", 329.300, 242.705], ["M9", 340.100, 242.705], ["M9", 426.500, 242.705], ["M9", 437.300, 242.705], ["M9", 534.500, 242.705], ["M9", 631.700, 242.705], ["M9", 728.900, 242.705], ["M9", 739.700, 242.705], ["M9", 826.100, 242.705], ["M9", 836.900, 242.705], ["M9", 26.900, 244.305], ["M9", 37.700, 244.305], ["M9", 134.900, 244.305], ["M9", 232.100, 244.305], ["M9", 329.300, 244.305], ["M9", 340.100, 244.305], ["M9", 426.500, 244.305], ["M9", 437.300, 244.305], ["M9", 534.500, 244.305], ["M9", 631.700, 244.305], ["M9", 728.900, 244.305], ["M9", 739.700, 244.305], ["M9", 826.100, 244.305], ["M9", 836.900, 244.305], ["M9", 26.900, 245.905], ["M9", 37.700, 245.905], ["M9", 134.900, 245.905], ["M9", 232.100, 245.905], ["M9", 329.300, 245.905], ["M9", 340.100, 245.905], ["M9", 426.500, 245.905], ["M9", 437.300, 245.905], ["M9", 534.500, 245.905], ["M9", 631.700, 245.905], ["M9", 728.900, 245.905], ["M9", 739.700, 245.905], ["M9", 826.100, 245.905], ["M9", 836.900, 245.905], ["M9", 26.900, 247.505], ["M9", 37.700, 247.505], ["M9", 134.900, 247.505], ["M9", 232.100, 247.505], ["M9", 329.300, 247.505], ["M9", 340.100, 247.505], ["M9", 426.500, 247.505], ["M9", 437.300, 247.505], ["M9", 534.500, 247.505], ["M9", 631.700, 247.505], ["M9", 728.900, 247.505], ["M9", 739.700, 247.505], ["M9", 826.100, 247.505], ["M9", 836.900, 247.505], ["M9", 26.900, 249.105], ["M9", 37.700, 249.105], ["M9", 134.900, 249.105], ["M9", 232.100, 249.105], ["M9", 329.300, 249.105], ["M9", 340.100, 249.105], ["M9", 426.500, 249.105], ["M9", 437.300, 249.105], ["M9", 534.500, 249.105], ["M9", 631.700, 249.105], ["M9", 728.900, 249.105], ["M9", 739.700, 249.105], ["M9", 826.100, 249.105], ["M9", 836.900, 249.105], ["M9", 26.900, 250.705], ["M9", 37.700, 250.705], ["M9", 134.900, 250.705], ["M9", 232.100, 250.705], ["M9", 329.300, 250.705], ["M9", 340.100, 250.705], ["M9", 426.500, 250.705], ["M9", 437.300, 250.705], ["M9", 534.500, 250.705], ["M9", 631.700, 250.705], ["M9", 728.900, 250.705], ["M9", 739.700, 250.705], ["M9", 826.100, 250.705], ["M9", 836.900, 250.705]]
sources.VSS = [["M9", 78.300, 36.305], ["M9", 89.100, 36.305], ["M9", 186.300, 36.305], ["M9", 283.500, 36.305], ["M9", 380.700, 36.305], ["M9", 391.500, 36.305], ["M9", 477.900, 36.305], ["M9", 488.700, 36.305], ["M9", 585.900, 36.305], ["M9", 683.100, 36.305], ["M9", 780.300, 36.305], ["M9", 791.100, 36.305], ["M9", 78.300, 37.905], ["M9", 89.100, 37.905], ["M9", 186.300, 37.905], ["M9", 283.500, 37.905], ["M9", 380.700, 37.905], ["M9", 391.500, 37.905], ["M9", 477.900, 37.905], ["M9", 488.700, 37.905], ["M9", 585.900, 37.905], ["M9", 683.100, 37.905], ["M9", 780.300, 37.905], ["M9", 791.100, 37.905], ["M9", 78.300, 39.505], ["M9", 89.100, 39.505], ["M9", 186.300, 39.505], ["M9", 283.500, 39.505], ["M9", 380.700, 39.505], ["M9", 391.500, 39.505], ["M9", 477.900, 39.505], ["M9", 488.700, 39.505], ["M9", 585.900, 39.505], ["M9", 683.100, 39.505], ["M9", 780.300, 39.505], ["M9", 791.100, 39.505], ["M9", 78.300, 41.105], ["M9", 89.100, 41.105], ["M9", 186.300, 41.105], ["M9", 283.500, 41.105], ["M9", 380.700, 41.105], ["M9", 391.500, 41.105], ["M9", 477.900, 41.105], ["M9", 488.700, 41.105], ["M9", 585.900, 41.105], ["M9", 683.100, 41.105], ["M9", 780.300, 41.105], ["M9", 791.100, 41.105], ["M9", 78.300, 42.705], ["M9", 89.100, 42.705], ["M9", 186.300, 42.705], ["M9", 283.500, 42.705], ["M9", 380.700, 42.705], ["M9", 391.500, 42.705], ["M9", 477.900, 42.705], ["M9", 488.700, 42.705], ["M9", 585.900, 42.705], ["M9", 683.100, 42.705], ["M9", 780.300, 42.705], ["M9", 791.100, 42.705], ["M9", 78.300, 44.305], ["M9", 89.100, 44.305], ["M9", 186.300, 44.305], ["M9", 283.500, 44.305], ["M9", 380.700, 44.305], ["M9", 391.500, 44.305], ["M9", 477.900, 44.305], ["M9", 488.700, 44.305], ["M9", 585.900, 44.305], ["M9", 683.100, 44.305], ["M9", 780.300, 44.305], ["M9", 791.100, 44.305], ["M9", 78.300, 45.905], ["M9", 89.100, 45.905], ["M9", 186.300, 45.905], ["M9", 283.500, 45.905], ["M9", 380.700, 45.905], ["M9", 391.500, 45.905], ["M9", 477.900, 45.905], ["M9", 488.700, 45.905], ["M9", 585.900, 45.905], ["M9", 683.100, 45.905], ["M9", 780.300, 45.905], ["M9", 791.100, 45.905], ["M9", 78.300, 47.505], ["M9", 89.100, 47.505], ["M9", 186.300, 47.505], ["M9", 283.500, 47.505], ["M9", 380.700, 47.505], ["M9", 391.500, 47.505], ["M9", 477.900, 47.505], ["M9", 488.700, 47.505], ["M9", 585.900, 47.505], ["M9", 683.100, 47.505], ["M9", 780.300, 47.505], ["M9", 791.100, 47.505], ["M9", 78.300, 49.105], ["M9", 89.100, 49.105], ["M9", 186.300, 49.105], ["M9", 283.500, 49.105], ["M9", 380.700, 49.105], ["M9", 391.500, 49.105], ["M9", 477.900, 49.105], ["M9", 488.700, 49.105], ["M9", 585.900, 49.105], ["M9", 683.100, 49.105], ["M9", 780.300, 49.105], ["M9", 791.100, 49.105], ["M9", 78.300, 50.705], ["M9", 89.100, 50.705], ["M9", 186.300, 50.705], ["M9", 283.500, 50.705], ["M9", 380.700, 50.705], ["M9", 391.500, 50.705], ["M9", 477.900, 50.705], ["M9", 488.700, 50.705], ["M9", 585.900, 50.705], ["M9", 683.100, 50.705], ["M9", 780.300, 50.705], ["M9", 791.100, 50.705], ["M9", 35.100, 86.305], ["M9", 132.300, 86.305], ["M9", 229.500, 86.305], ["M9", 240.300, 86.305], ["M9", 326.700, 86.305], ["M9", 337.500, 86.305], ["M9", 434.700, 86.305], ["M9", 531.900, 86.305], ["M9", 629.100, 86.305], ["M9", 639.900, 86.305], ["M9", 726.300, 86.305], ["M9", 737.100, 86.305], ["M9", 834.300, 86.305], ["M9", 35.100, 87.905], ["M9", 132.300, 87.905], ["M9", 229.500, 87.905], ["M9", 240.300, 87.905], ["M9", 326.700, 87.905], ["M9", 337.500, 87.905], ["M9", 434.700, 87.905], ["M9", 531.900, 87.905], ["M9", 629.100, 87.905], ["M9", 639.900, 87.905], ["M9", 726.300, 87.905], ["M9", 737.100, 87.905], ["M9", 834.300, 87.905], ["M9", 35.100, 89.505], ["M9", 132.300, 89.505], ["M9", 229.500, 89.505], ["M9", 240.300, 89.505], ["M9", 326.700, 89.505], ["M9", 337.500, 89.505], ["M9", 434.700, 89.505], ["M9", 531.900, 89.505], ["M9", 629.100, 89.505], ["M9", 639.900, 89.505], ["M9", 726.300, 89.505], ["M9", 737.100, 89.505], ["M9", 834.300, 89.505], ["M9", 35.100, 91.105], ["M9", 132.300, 91.105], ["M9", 229.500, 91.105], ["M9", 240.300, 91.105], ["M9", 326.700, 91.105], ["M9", 337.500, 91.105], ["M9", 434.700, 91.105], ["M9", 531.900, 91.105], ["M9", 629.100, 91.105], ["M9", 639.900, 91.105], ["M9", 726.300, 91.105], ["M9", 737.100, 91.105], ["M9", 834.300, 91.105], ["M9", 35.100, 92.705], ["M9", 132.300, 92.705], ["M9", 229.500, 92.705], ["M9", 240.300, 92.705], ["M9", 326.700, 92.705], ["M9", 337.500, 92.705], ["M9", 434.700, 92.705], ["M9", 531.900, 92.705], ["M9", 629.100, 92.705], ["M9", 639.900, 92.705], ["M9", 726.300, 92.705], ["M9", 737.100, 92.705], ["M9", 834.300, 92.705], ["M9", 35.100, 94.305], ["M9", 132.300, 94.305], ["M9", 229.500, 94.305], ["M9", 240.300, 94.305], ["M9", 326.700, 94.305], ["M9", 337.500, 94.305], ["M9", 434.700, 94.305], ["M9", 531.900, 94.305], ["M9", 629.100, 94.305], ["M9", 639.900, 94.305], ["M9", 726.300, 94.305], ["M9", 737.100, 94.305], ["M9", 834.300, 94.305], ["M9", 35.100, 95.905], ["M9", 132.300, 95.905], ["M9", 229.500, 95.905], ["M9", 240.300, 95.905], ["M9", 326.700, 95.905], ["M9", 337.500, 95.905], ["M9", 434.700, 95.905], ["M9", 531.900, 95.905], ["M9", 629.100, 95.905], ["M9", 639.900, 95.905], ["M9", 726.300, 95.905], ["M9", 737.100, 95.905], ["M9", 834.300, 95.905], ["M9", 35.100, 97.505], ["M9", 132.300, 97.505], ["M9", 229.500, 97.505], ["M9", 240.300, 97.505], ["M9", 326.700, 97.505], ["M9", 337.500, 97.505], ["M9", 434.700, 97.505], ["M9", 531.900, 97.505], ["M9", 629.100, 97.505], ["M9", 639.900, 97.505], ["M9", 726.300, 97.505], ["M9", 737.100, 97.505], ["M9", 834.300, 97.505], ["M9", 35.100, 99.105], ["M9", 132.300, 99.105], ["M9", 229.500, 99.105], ["M9", 240.300, 99.105], ["M9", 326.700, 99.105], ["M9", 337.500, 99.105], ["M9", 434.700, 99.105], ["M9", 531.900, 99.105], ["M9", 629.100, 99.105], ["M9", 639.900, 99.105], ["M9", 726.300, 99.105], ["M9", 737.100, 99.105], ["M9", 834.300, 99.105], ["M9", 35.100, 100.705], ["M9", 132.300, 100.705], ["M9", 229.500, 100.705], ["M9", 240.300, 100.705], ["M9", 326.700, 100.705], ["M9", 337.500, 100.705], ["M9", 434.700, 100.705], ["M9", 531.900, 100.705], ["M9", 629.100, 100.705], ["M9", 639.900, 100.705], ["M9", 726.300, 100.705], ["M9", 737.100, 100.705], ["M9", 834.300, 100.705], ["M9", 78.300, 136.305], ["M9", 89.100, 136.305], ["M9", 186.300, 136.305], ["M9", 283.500, 136.305], ["M9", 380.700, 136.305], ["M9", 391.500, 136.305], ["M9", 477.900, 136.305], ["M9", 488.700, 136.305], ["M9", 585.900, 136.305], ["M9", 683.100, 136.305], ["M9", 780.300, 136.305], ["M9", 791.100, 136.305], ["M9", 78.300, 137.905], ["M9", 89.100, 137.905], ["M9", 186.300, 137.905], ["M9", 283.500, 137.905], ["M9", 380.700, 137.905], ["M9", 391.500, 137.905], ["M9", 477.900, 137.905], ["M9", 488.700, 137.905], ["M9", 585.900, 137.905], ["M9", 683.100, 137.905], ["M9", 780.300, 137.905], ["M9", 791.100, 137.905], ["M9", 78.300, 139.505], ["M9", 89.100, 139.505], ["M9", 186.300, 139.505], ["M9", 283.500, 139.505], ["M9", 380.700, 139.505], ["M9", 391.500, 139.505], ["M9", 477.900, 139.505], ["M9", 488.700, 139.505], ["M9", 585.900, 139.505], ["M9", 683.100, 139.505], ["M9", 780.300, 139.505], ["M9", 791.100, 139.505], ["M9", 78.300, 141.105], ["M9", 89.100, 141.105], ["M9", 186.300, 141.105], ["M9", 283.500, 141.105], ["M9", 380.700, 141.105], ["M9", 391.500, 141.105], ["M9", 477.900, 141.105], ["M9", 488.700, 141.105], ["M9", 585.900, 141.105], ["M9", 683.100, 141.105], ["M9", 780.300, 141.105], ["M9", 791.100, 141.105], ["M9", 78.300, 142.705], ["M9", 89.100, 142.705], ["M9", 186.300, 142.705], ["M9", 283.500, 142.705], ["M9", 380.700, 142.705], ["M9", 391.500, 142.705], ["M9", 477.900, 142.705], ["M9", 488.700, 142.705], ["M9", 585.900, 142.705], ["M9", 683.100, 142.705], ["M9", 780.300, 142.705], ["M9", 791.100, 142.705], ["M9", 78.300, 144.305], ["M9", 89.100, 144.305], ["M9", 186.300, 144.305], ["M9", 283.500, 144.305], ["M9", 380.700, 144.305], ["M9", 391.500, 144.305], ["M9", 477.900, 144.305], ["M9", 488.700, 144.305], ["M9", 585.900, 144.305], ["M9", 683.100, 144.305], ["M9", 780.300, 144.305], ["M9", 791.100, 144.305], ["M9", 78.300, 145.905], ["M9", 89.100, 145.905], ["M9", 186.300, 145.905], ["M9", 283.500, 145.905], ["M9", 380.700, 145.905], ["M9", 391.500, 145.905], ["M9", 477.900, 145.905], ["M9", 488.700, 145.905], ["M9", 585.900, 145.905], ["M9", 683.100, 145.905], ["M9", 780.300, 145.905], ["M9", 791.100, 145.905], ["M9", 78.300, 147.505], ["M9", 89.100, 147.505], ["M9", 186.300, 147.505], ["M9", 283.500, 147.505], ["M9", 380.700, 147.505], ["M9", 391.500, 147.505], ["M9", 477.900, 147.505], ["M9", 488.700, 147.505], ["M9", 585.900, 147.505], ["M9", 683.100, 147.505], ["M9", 780.300, 147.505], ["M9", 791.100, 147.505], ["M9", 78.300, 149.105], ["M9", 89.100, 149.105], ["M9", 186.300, 149.105], ["M9", 283.500, 149.105], ["M9", 380.700, 149.105], ["M9", 391.500, 149.105], ["M9", 477.900, 149.105], ["M9", 488.700, 149.105], ["M9", 585.900, 149.105], ["M9", 683.100, 149.105], ["M9", 780.300, 149.105], ["M9", 791.100, 149.105], ["M9", 78.300, 150.705], ["M9", 89.100, 150.705], ["M9", 186.300, 150.705], ["M9", 283.500, 150.705], ["M9", 380.700, 150.705], ["M9", 391.500, 150.705], ["M9", 477.900, 150.705], ["M9", 488.700, 150.705], ["M9", 585.900, 150.705], ["M9", 683.100, 150.705], ["M9", 780.300, 150.705], ["M9", 791.100, 150.705], ["M9", 35.100, 186.305], ["M9", 132.300, 186.305], ["M9", 229.500, 186.305], ["M9", 240.300, 186.305], ["M9", 326.700, 186.305], ["M9", 337.500, 186.305], ["M9", 434.700, 186.305], ["M9", 531.900, 186.305], ["M9", 629.100, 186.305], ["M9", 639.900, 186.305], ["M9", 726.300, 186.305], ["M9", 737.100, 186.305], ["M9", 834.300, 186.305], ["M9", 35.100, 187.905], ["M9", 132.300, 187.905], ["M9", 229.500, 187.905], ["M9", 240.300, 187.905], ["M9", 326.700, 187.905], ["M9", 337.500, 187.905], ["M9", 434.700, 187.905], ["M9", 531.900, 187.905], ["M9", 629.100, 187.905], ["M9", 639.900, 187.905], ["M9", 726.300, 187.905], ["M9", 737.100, 187.905], ["M9", 834.300, 187.905], ["M9", 35.100, 189.505], ["M9", 132.300, 189.505], ["M9", 229.500, 189.505], ["M9", 240.300, 189.505], ["M9", 326.700, 189.505], ["M9", 337.500, 189.505], ["M9", 434.700, 189.505], ["M9", 531.900, 189.505], ["M9", 629.100, 189.505], ["M9", 639.900, 189.505], ["M9", 726.300, 189.505], ["M9", 737.100, 189.505], ["M9", 834.300, 189.505], ["M9", 35.100, 191.105], ["M9", 132.300, 191.105], ["M9", 229.500, 191.105], ["M9", 240.300, 191.105], ["M9", 326.700, 191.105], ["M9", 337.500, 191.105], ["M9", 434.700, 191.105], ["M9", 531.900, 191.105], ["M9", 629.100, 191.105], ["M9", 639.900, 191.105], ["M9", 726.300, 191.105], ["M9", 737.100, 191.105], ["M9", 834.300, 191.105], ["M9", 35.100, 192.705], ["M9", 132.300, 192.705], ["M9", 229.500, 192.705], ["M9", 240.300, 192.705], ["M9", 326.700, 192.705], ["M9", 337.500, 192.705], ["M9", 434.700, 192.705], ["M9", 531.900, 192.705], ["M9", 629.100, 192.705], ["M9", 639.900, 192.705], ["M9", 726.300, 192.705], ["M9", 737.100, 192.705], ["M9", 834.300, 192.705], ["M9", 35.100, 194.305], ["M9", 132.300, 194.305], ["M9", 229.500, 194.305], ["M9", 240.300, 194.305], ["M9", 326.700, 194.305], ["M9", 337.500, 194.305], ["M9", 434.700, 194.305], ["M9", 531.900, 194.305], ["M9", 629.100, 194.305], ["M9", 639.900, 194.305], ["M9", 726.300, 194.305], ["M9", 737.100, 194.305], ["M9", 834.300, 194.305], ["M9", 35.100, 195.905], ["M9", 132.300, 195.905], ["M9", 229.500, 195.905], ["M9", 240.300, 195.905], ["M9", 326.700, 195.905], ["M9", 337.500, 195.905], ["M9", 434.700, 195.905], ["M9", 531.900, 195.905], ["M9", 629.100, 195.905], ["M9", 639.900, 195.905], ["M9", 726.300, 195.905], ["M9", 737.100, 195.905], ["M9", 834.300, 195.905], ["M9", 35.100, 197.505], ["M9", 132.300, 197.505], ["M9", 229.500, 197.505], ["M9", 240.300, 197.505], ["M9", 326.700, 197.505], ["M9", 337.500, 197.505], ["M9", 434.700, 197.505], ["M9", 531.900, 197.505], ["M9", 629.100, 197.505], ["M9", 639.900, 197.505], ["M9", 726.300, 197.505], ["M9", 737.100, 197.505], ["M9", 834.300, 197.505], ["M9", 35.100, 199.105], ["M9", 132.300, 199.105], ["M9", 229.500, 199.105], ["M9", 240.300, 199.105], ["M9", 326.700, 199.105], ["M9", 337.500, 199.105], ["M9", 434.700, 199.105], ["M9", 531.900, 199.105], ["M9", 629.100, 199.105], ["M9", 639.900, 199.105], ["M9", 726.300, 199.105], ["M9", 737.100, 199.105], ["M9", 834.300, 199.105], ["M9", 35.100, 200.705], ["M9", 132.300, 200.705], ["M9", 229.500, 200.705], ["M9", 240.300, 200.705], ["M9", 326.700, 200.705], ["M9", 337.500, 200.705], ["M9", 434.700, 200.705], ["M9", 531.900, 200.705], ["M9", 629.100, 200.705], ["M9", 639.900, 200.705], ["M9", 726.300, 200.705], ["M9", 737.100, 200.705], ["M9", 834.300, 200.705], ["M9", 78.300, 236.305], ["M9", 89.100, 236.305], ["M9", 186.300, 236.305], ["M9", 283.500, 236.305], ["M9", 380.700, 236.305], ["M9", 391.500, 236.305], ["M9", 477.900, 236.305], ["M9", 488.700, 236.305], ["M9", 585.900, 236.305], ["M9", 683.100, 236.305], ["M9", 780.300, 236.305], ["M9", 791.100, 236.305], ["M9", 78.300, 237.905], ["M9", 89.100, 237.905], ["M9", 186.300, 237.905], ["M9", 283.500, 237.905], ["M9", 380.700, 237.905], ["M9", 391.500, 237.905], ["M9", 477.900, 237.905], ["M9", 488.700, 237.905], ["M9", 585.900, 237.905], ["M9", 683.100, 237.905], ["M9", 780.300, 237.905], ["M9", 791.100, 237.905], ["M9", 78.300, 239.505], ["M9", 89.100, 239.505], ["M9", 186.300, 239.505], ["M9", 283.500, 239.505], ["M9", 380.700, 239.505], ["M9", 391.500, 239.505], ["M9", 477.900, 239.505], ["M9", 488.700, 239.505], ["M9", 585.900, 239.505], ["M9", 683.100, 239.505], ["M9", 780.300, 239.505], ["M9", 791.100, 239.505], ["M9", 78.300, 241.105], ["M9", 89.100, 241.105], ["M9", 186.300, 241.105], ["M9", 283.500, 241.105], ["M9", 380.700, 241.105], ["M9", 391.500, 241.105], ["M9", 477.900, 241.105], ["M9", 488.700, 241.105], ["M9", 585.900, 241.105], ["M9", 683.100, 241.105], ["M9", 780.300, 241.105], ["M9", 791.100, 241.105], ["M9", 78.300, 242.705], ["M9", 89.100, 242.705], ["M9", 186.300, 242.705], ["M9", 283.500, 242.705], ["M9", 380.700, 242.705], ["M9", 391.500, 242.705], ["M9", 477.900, 242.705], ["M9", 488.700, 242.705], ["M9", 585.900, 242.705], ["M9", 683.100, 242.705], ["M9", 780.300, 242.705], ["M9", 791.100, 242.705], ["M9", 78.300, 244.305], ["M9", 89.100, 244.305], ["M9", 186.300, 244.305], ["M9", 283.500, 244.305], ["M9", 380.700, 244.305], ["M9", 391.500, 244.305], ["M9", 477.900, 244.305], ["M9", 488.700, 244.305], ["M9", 585.900, 244.305], ["M9", 683.100, 244.305], ["M9", 780.300, 244.305], ["M9", 791.100, 244.305], ["M9", 78.300, 245.905], ["M9", 89.100, 245.905], ["M9", 186.300, 245.905], ["M9", 283.500, 245.905], ["M9", 380.700, 245.905], ["M9", 391.500, 245.905], ["M9", 477.900, 245.905], ["M9", 488.700, 245.905], ["M9", 585.900, 245.905], ["M9", 683.100, 245.905], ["M9", 780.300, 245.905], ["M9", 791.100, 245.905], ["M9", 78.300, 247.505], ["M9", 89.100, 247.505], ["M9", 186.300, 247.505], ["M9", 283.500, 247.505], ["M9", 380.700, 247.505], ["M9", 391.500, 247.505], ["M9", 477.900, 247.505], ["M9", 488.700, 247.505], ["M9", 585.900, 247.505], ["M9", 683.100, 247.505], ["M9", 780.300, 247.505], ["M9", 791.100, 247.505], ["M9", 78.300, 249.105], ["M9", 89.100, 249.105], ["M9", 186.300, 249.105], ["M9", 283.500, 249.105], ["M9", 380.700, 249.105], ["M9", 391.500, 249.105], ["M9", 477.900, 249.105], ["M9", 488.700, 249.105], ["M9", 585.900, 249.105], ["M9", 683.100, 249.105], ["M9", 780.300, 249.105], ["M9", 791.100, 249.105], ["M9", 78.300, 250.705], ["M9", 89.100, 250.705], ["M9", 186.300, 250.705], ["M9", 283.500, 250.705], ["M9", 380.700, 250.705], ["M9", 391.500, 250.705], ["M9", 477.900, 250.705], ["M9", 488.700, 250.705], ["M9", 585.900, 250.705], ["M9", 683.100, 250.705], ["M9", 780.300, 250.705], ["M9", 791.100, 250.705]]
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
