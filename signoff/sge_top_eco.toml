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
sources.VDD = [["M9", 26.900, 36.170], ["M9", 37.700, 36.170], ["M9", 124.100, 36.170], ["M9", 134.900, 36.170], ["M9", 232.100, 36.170], ["M9", 329.300, 36.170], ["M9", 426.500, 36.170], ["M9", 437.300, 36.170], ["M9", 523.700, 36.170], ["M9", 534.500, 36.170], ["M9", 631.700, 36.170], ["M9", 728.900, 36.170], ["M9", 826.100, 36.170], ["M9", 836.900, 36.170], ["M9", 26.900, 37.770], ["M9", 37.700, 37.770], ["M9", 124.100, 37.770], ["M9", 134.900, 37.770], ["M9", 232.100, 37.770], ["M9", 329.300, 37.770], ["M9", 426.500, 37.770], ["M9", 437.300, 37.770], ["M9", 523.700, 37.770], ["M9", 534.500, 37.770], ["M9", 631.700, 37.770], ["M9", 728.900, 37.770], ["M9", 826.100, 37.770], ["M9", 836.900, 37.770], ["M9", 26.900, 39.370], ["M9", 37.700, 39.370], ["M9", 124.100, 39.370], ["M9", 134.900, 39.370], ["M9", 232.100, 39.370], ["M9", 329.300, 39.370], ["M9", 426.500, 39.370], ["M9", 437.300, 39.370], ["M9", 523.700, 39.370], ["M9", 534.500, 39.370], ["M9", 631.700, 39.370], ["M9", 728.900, 39.370], ["M9", 826.100, 39.370], ["M9", 836.900, 39.370], ["M9", 26.900, 40.970], ["M9", 37.700, 40.970], ["M9", 124.100, 40.970], ["M9", 134.900, 40.970], ["M9", 232.100, 40.970], ["M9", 329.300, 40.970], ["M9", 426.500, 40.970], ["M9", 437.300, 40.970], ["M9", 523.700, 40.970], ["M9", 534.500, 40.970], ["M9", 631.700, 40.970], ["M9", 728.900, 40.970], ["M9", 826.100, 40.970], ["M9", 836.900, 40.970], ["M9", 26.900, 42.570], ["M9", 37.700, 42.570], ["M9", 124.100, 42.570], ["M9", 134.900, 42.570], ["M9", 232.100, 42.570], ["M9", 329.300, 42.570], ["M9", 426.500, 42.570], ["M9", 437.300, 42.570], ["M9", 523.700, 42.570], ["M9", 534.500, 42.570], ["M9", 631.700, 42.570], ["M9", 728.900, 42.570], ["M9", 826.100, 42.570], ["M9", 836.900, 42.570], ["M9", 26.900, 44.170], ["M9", 37.700, 44.170], ["M9", 124.100, 44.170], ["M9", 134.900, 44.170], ["M9", 232.100, 44.170], ["M9", 329.300, 44.170], ["M9", 426.500, 44.170], ["M9", 437.300, 44.170], ["M9", 523.700, 44.170], ["M9", 534.500, 44.170], ["M9", 631.700, 44.170], ["M9", 728.900, 44.170], ["M9", 826.100, 44.170], ["M9", 836.900, 44.170], ["M9", 26.900, 45.770], ["M9", 37.700, 45.770], ["M9", 124.100, 45.770], ["M9", 134.900, 45.770], ["M9", 232.100, 45.770], ["M9", 329.300, 45.770], ["M9", 426.500, 45.770], ["M9", 437.300, 45.770], ["M9", 523.700, 45.770], ["M9", 534.500, 45.770], ["M9", 631.700, 45.770], ["M9", 728.900, 45.770], ["M9", 826.100, 45.770], ["M9", 836.900, 45.770], ["M9", 26.900, 47.370], ["M9", 37.700, 47.370], ["M9", 124.100, 47.370], ["M9", 134.900, 47.370], ["M9", 232.100, 47.370], ["M9", 329.300, 47.370], ["M9", 426.500, 47.370], ["M9", 437.300, 47.370], ["M9", 523.700, 47.370], ["M9", 534.500, 47.370], ["M9", 631.700, 47.370], ["M9", 728.900, 47.370], ["M9", 826.100, 47.370], ["M9", 836.900, 47.370], ["M9", 26.900, 48.970], ["M9", 37.700, 48.970], ["M9", 124.100, 48.970], ["M9", 134.900, 48.970], ["M9", 232.100, 48.970], ["M9", 329.300, 48.970], ["M9", 426.500, 48.970], ["M9", 437.300, 48.970], ["M9", 523.700, 48.970], ["M9", 534.500, 48.970], ["M9", 631.700, 48.970], ["M9", 728.900, 48.970], ["M9", 826.100, 48.970], ["M9", 836.900, 48.970], ["M9", 26.900, 50.570], ["M9", 37.700, 50.570], ["M9", 124.100, 50.570], ["M9", 134.900, 50.570], ["M9", 232.100, 50.570], ["M9", 329.300, 50.570], ["M9", 426.500, 50.570], ["M9", 437.300, 50.570], ["M9", 523.700, 50.570], ["M9", 534.500, 50.570], ["M9", 631.700, 50.570], ["M9", 728.900, 50.570], ["M9", 826.100, 50.570], ["M9", 836.900, 50.570], ["M9", 80.900, 86.170], ["M9", 178.100, 86.170], ["M9", 188.900, 86.170], ["M9", 275.300, 86.170], ["M9", 286.100, 86.170], ["M9", 383.300, 86.170], ["M9", 480.500, 86.170], ["M9", 577.700, 86.170], ["M9", 588.500, 86.170], ["M9", 674.900, 86.170], ["M9", 685.700, 86.170], ["M9", 782.900, 86.170], ["M9", 80.900, 87.770], ["M9", 178.100, 87.770], ["M9", 188.900, 87.770], ["M9", 275.300, 87.770], ["M9", 286.100, 87.770], ["M9", 383.300, 87.770], ["M9", 480.500, 87.770], ["M9", 577.700, 87.770], ["M9", 588.500, 87.770], ["M9", 674.900, 87.770], ["M9", 685.700, 87.770], ["M9", 782.900, 87.770], ["M9", 80.900, 89.370], ["M9", 178.100, 89.370], ["M9", 188.900, 89.370], ["M9", 275.300, 89.370], ["M9", 286.100, 89.370], ["M9", 383.300, 89.370], ["M9", 480.500, 89.370], ["M9", 577.700, 89.370], ["M9", 588.500, 89.370], ["M9", 674.900, 89.370], ["M9", 685.700, 89.370], ["M9", 782.900, 89.370], ["M9", 80.900, 90.970], ["M9", 178.100, 90.970], ["M9", 188.900, 90.970], ["M9", 275.300, 90.970], ["M9", 286.100, 90.970], ["M9", 383.300, 90.970], ["M9", 480.500, 90.970], ["M9", 577.700, 90.970], ["M9", 588.500, 90.970], ["M9", 674.900, 90.970], ["M9", 685.700, 90.970], ["M9", 782.900, 90.970], ["M9", 80.900, 92.570], ["M9", 178.100, 92.570], ["M9", 188.900, 92.570], ["M9", 275.300, 92.570], ["M9", 286.100, 92.570], ["M9", 383.300, 92.570], ["M9", 480.500, 92.570], ["M9", 577.700, 92.570], ["M9", 588.500, 92.570], ["M9", 674.900, 92.570], ["M9", 685.700, 92.570], ["M9", 782.900, 92.570], ["M9", 80.900, 94.170], ["M9", 178.100, 94.170], ["M9", 188.900, 94.170], ["M9", 275.300, 94.170], ["M9", 286.100, 94.170], ["M9", 383.300, 94.170], ["M9", 480.500, 94.170], ["M9", 577.700, 94.170], ["M9", 588.500, 94.170], ["M9", 674.900, 94.170], ["M9", 685.700, 94.170], ["M9", 782.900, 94.170], ["M9", 80.900, 95.770], ["M9", 178.100, 95.770], ["M9", 188.900, 95.770], ["M9", 275.300, 95.770], ["M9", 286.100, 95.770], ["M9", 383.300, 95.770], ["M9", 480.500, 95.770], ["M9", 577.700, 95.770], ["M9", 588.500, 95.770], ["M9", 674.900, 95.770], ["M9", 685.700, 95.770], ["M9", 782.900, 95.770], ["M9", 80.900, 97.370], ["M9", 178.100, 97.370], ["M9", 188.900, 97.370], ["M9", 275.300, 97.370], ["M9", 286.100, 97.370], ["M9", 383.300, 97.370], ["M9", 480.500, 97.370], ["M9", 577.700, 97.370], ["M9", 588.500, 97.370], ["M9", 674.900, 97.370], ["M9", 685.700, 97.370], ["M9", 782.900, 97.370], ["M9", 80.900, 98.970], ["M9", 178.100, 98.970], ["M9", 188.900, 98.970], ["M9", 275.300, 98.970], ["M9", 286.100, 98.970], ["M9", 383.300, 98.970], ["M9", 480.500, 98.970], ["M9", 577.700, 98.970], ["M9", 588.500, 98.970], ["M9", 674.900, 98.970], ["M9", 685.700, 98.970], ["M9", 782.900, 98.970], ["M9", 80.900, 100.570], ["M9", 178.100, 100.570], ["M9", 188.900, 100.570], ["M9", 275.300, 100.570], ["M9", 286.100, 100.570], ["M9", 383.300, 100.570], ["M9", 480.500, 100.570], ["M9", 577.700, 100.570], ["M9", 588.500, 100.570], ["M9", 674.900, 100.570], ["M9", 685.700, 100.570], ["M9", 782.900, 100.570], ["M9", 26.900, 136.170], ["M9", 37.700, 136.170], ["M9", 124.100, 136.170], ["M9", 134.900, 136.170], ["M9", 232.100, 136.170], ["M9", 329.300, 136.170], ["M9", 426.500, 136.170], ["M9", 437.300, 136.170], ["M9", 523.700, 136.170], ["M9", 534.500, 136.170], ["M9", 631.700, 136.170], ["M9", 728.900, 136.170], ["M9", 826.100, 136.170], ["M9", 836.900, 136.170], ["M9", 26.900, 137.770], ["M9", 37.700, 137.770], ["M9", 124.100, 137.770], ["M9", 134.900, 137.770], ["M9", 232.100, 137.770], ["M9", 329.300, 137.770], ["M9", 426.500, 137.770], ["M9", 437.300, 137.770], ["M9", 523.700, 137.770], ["M9", 534.500, 137.770], ["M9", 631.700, 137.770], ["M9", 728.900, 137.770], ["M9", 826.100, 137.770], ["M9", 836.900, 137.770], ["M9", 26.900, 139.370], ["M9", 37.700, 139.370], ["M9", 124.100, 139.370], ["M9", 134.900, 139.370], ["M9", 232.100, 139.370], ["M9", 329.300, 139.370], ["M9", 426.500, 139.370], ["M9", 437.300, 139.370], ["M9", 523.700, 139.370], ["M9", 534.500, 139.370], ["M9", 631.700, 139.370], ["M9", 728.900, 139.370], ["M9", 826.100, 139.370], ["M9", 836.900, 139.370], ["M9", 26.900, 140.970], ["M9", 37.700, 140.970], ["M9", 124.100, 140.970], ["M9", 134.900, 140.970], ["M9", 232.100, 140.970], ["M9", 329.300, 140.970], ["M9", 426.500, 140.970], ["M9", 437.300, 140.970], ["M9", 523.700, 140.970], ["M9", 534.500, 140.970], ["M9", 631.700, 140.970], ["M9", 728.900, 140.970], ["M9", 826.100, 140.970], ["M9", 836.900, 140.970], ["M9", 26.900, 142.570], ["M9", 37.700, 142.570], ["M9", 124.100, 142.570], ["M9", 134.900, 142.570], ["M9", 232.100, 142.570], ["M9", 329.300, 142.570], ["M9", 426.500, 142.570], ["M9", 437.300, 142.570], ["M9", 523.700, 142.570], ["M9", 534.500, 142.570], ["M9", 631.700, 142.570], ["M9", 728.900, 142.570], ["M9", 826.100, 142.570], ["M9", 836.900, 142.570], ["M9", 26.900, 144.170], ["M9", 37.700, 144.170], ["M9", 124.100, 144.170], ["M9", 134.900, 144.170], ["M9", 232.100, 144.170], ["M9", 329.300, 144.170], ["M9", 426.500, 144.170], ["M9", 437.300, 144.170], ["M9", 523.700, 144.170], ["M9", 534.500, 144.170], ["M9", 631.700, 144.170], ["M9", 728.900, 144.170], ["M9", 826.100, 144.170], ["M9", 836.900, 144.170], ["M9", 26.900, 145.770], ["M9", 37.700, 145.770], ["M9", 124.100, 145.770], ["M9", 134.900, 145.770], ["M9", 232.100, 145.770], ["M9", 329.300, 145.770], ["M9", 426.500, 145.770], ["M9", 437.300, 145.770], ["M9", 523.700, 145.770], ["M9", 534.500, 145.770], ["M9", 631.700, 145.770], ["M9", 728.900, 145.770], ["M9", 826.100, 145.770], ["M9", 836.900, 145.770], ["M9", 26.900, 147.370], ["M9", 37.700, 147.370], ["M9", 124.100, 147.370], ["M9", 134.900, 147.370], ["M9", 232.100, 147.370], ["M9", 329.300, 147.370], ["M9", 426.500, 147.370], ["M9", 437.300, 147.370], ["M9", 523.700, 147.370], ["M9", 534.500, 147.370], ["M9", 631.700, 147.370], ["M9", 728.900, 147.370], ["M9", 826.100, 147.370], ["M9", 836.900, 147.370], ["M9", 26.900, 148.970], ["M9", 37.700, 148.970], ["M9", 124.100, 148.970], ["M9", 134.900, 148.970], ["M9", 232.100, 148.970], ["M9", 329.300, 148.970], ["M9", 426.500, 148.970], ["M9", 437.300, 148.970], ["M9", 523.700, 148.970], ["M9", 534.500, 148.970], ["M9", 631.700, 148.970], ["M9", 728.900, 148.970], ["M9", 826.100, 148.970], ["M9", 836.900, 148.970], ["M9", 26.900, 150.570], ["M9", 37.700, 150.570], ["M9", 124.100, 150.570], ["M9", 134.900, 150.570], ["M9", 232.100, 150.570], ["M9", 329.300, 150.570], ["M9", 426.500, 150.570], ["M9", 437.300, 150.570], ["M9", 523.700, 150.570], ["M9", 534.500, 150.570], ["M9", 631.700, 150.570], ["M9", 728.900, 150.570], ["M9", 826.100, 150.570], ["M9", 836.900, 150.570], ["M9", 80.900, 186.170], ["M9", 178.100, 186.170], ["M9", 188.900, 186.170], ["M9", 275.300, 186.170], ["M9", 286.100, 186.170], ["M9", 383.300, 186.170], ["M9", 480.500, 186.170], ["M9", 577.700, 186.170], ["M9", 588.500, 186.170], ["M9", 674.900, 186.170], ["M9", 685.700, 186.170], ["M9", 782.900, 186.170], ["M9", 80.900, 187.770], ["M9", 178.100, 187.770], ["M9", 188.900, 187.770], ["M9", 275.300, 187.770], ["M9", 286.100, 187.770], ["M9", 383.300, 187.770], ["M9", 480.500, 187.770], ["M9", 577.700, 187.770], ["M9", 588.500, 187.770], ["M9", 674.900, 187.770], ["M9", 685.700, 187.770], ["M9", 782.900, 187.770], ["M9", 80.900, 189.370], ["M9", 178.100, 189.370], ["M9", 188.900, 189.370], ["M9", 275.300, 189.370], ["M9", 286.100, 189.370], ["M9", 383.300, 189.370], ["M9", 480.500, 189.370], ["M9", 577.700, 189.370], ["M9", 588.500, 189.370], ["M9", 674.900, 189.370], ["M9", 685.700, 189.370], ["M9", 782.900, 189.370], ["M9", 80.900, 190.970], ["M9", 178.100, 190.970], ["M9", 188.900, 190.970], ["M9", 275.300, 190.970], ["M9", 286.100, 190.970], ["M9", 383.300, 190.970], ["M9", 480.500, 190.970], ["M9", 577.700, 190.970], ["M9", 588.500, 190.970], ["M9", 674.900, 190.970], ["M9", 685.700, 190.970], ["M9", 782.900, 190.970], ["M9", 80.900, 192.570], ["M9", 178.100, 192.570], ["M9", 188.900, 192.570], ["M9", 275.300, 192.570], ["M9", 286.100, 192.570], ["M9", 383.300, 192.570], ["M9", 480.500, 192.570], ["M9", 577.700, 192.570], ["M9", 588.500, 192.570], ["M9", 674.900, 192.570], ["M9", 685.700, 192.570], ["M9", 782.900, 192.570], ["M9", 80.900, 194.170], ["M9", 178.100, 194.170], ["M9", 188.900, 194.170], ["M9", 275.300, 194.170], ["M9", 286.100, 194.170], ["M9", 383.300, 194.170], ["M9", 480.500, 194.170], ["M9", 577.700, 194.170], ["M9", 588.500, 194.170], ["M9", 674.900, 194.170], ["M9", 685.700, 194.170], ["M9", 782.900, 194.170], ["M9", 80.900, 195.770], ["M9", 178.100, 195.770], ["M9", 188.900, 195.770], ["M9", 275.300, 195.770], ["M9", 286.100, 195.770], ["M9", 383.300, 195.770], ["M9", 480.500, 195.770], ["M9", 577.700, 195.770], ["M9", 588.500, 195.770], ["M9", 674.900, 195.770], ["M9", 685.700, 195.770], ["M9", 782.900, 195.770], ["M9", 80.900, 197.370], ["M9", 178.100, 197.370], ["M9", 188.900, 197.370], ["M9", 275.300, 197.370], ["M9", 286.100, 197.370], ["M9", 383.300, 197.370], ["M9", 480.500, 197.370], ["M9", 577.700, 197.370], ["M9", 588.500, 197.370], ["M9", 674.900, 197.370], ["M9", 685.700, 197.370], ["M9", 782.900, 197.370], ["M9", 80.900, 198.970], ["M9", 178.100, 198.970], ["M9", 188.900, 198.970], ["M9", 275.300, 198.970], ["M9", 286.100, 198.970], ["M9", 383.300, 198.970], ["M9", 480.500, 198.970], ["M9", 577.700, 198.970], ["M9", 588.500, 198.970], ["M9", 674.900, 198.970], ["M9", 685.700, 198.970], ["M9", 782.900, 198.970], ["M9", 80.900, 200.570], ["M9", 178.100, 200.570], ["M9", 188.900, 200.570], ["M9", 275.300, 200.570], ["M9", 286.100, 200.570], ["M9", 383.300, 200.570], ["M9", 480.500, 200.570], ["M9", 577.700, 200.570], ["M9", 588.500, 200.570], ["M9", 674.900, 200.570], ["M9", 685.700, 200.570], ["M9", 782.900, 200.570], ["M9", 26.900, 236.170], ["M9", 37.700, 236.170], ["M9", 124.100, 236.170], ["M9", 134.900, 236.170], ["M9", 232.100, 236.170], ["M9", 329.300, 236.170], ["M9", 426.500, 236.170], ["M9", 437.300, 236.170], ["M9", 523.700, 236.170], ["M9", 534.500, 236.170], ["M9", 631.700, 236.170], ["M9", 728.900, 236.170], ["M9", 826.100, 236.170], ["M9", 836.900, 236.170], ["M9", 26.900, 237.770], ["M9", 37.700, 237.770], ["M9", 124.100, 237.770], ["M9", 134.900, 237.770], ["M9", 232.100, 237.770], ["M9", 329.300, 237.770], ["M9", 426.500, 237.770], ["M9", 437.300, 237.770], ["M9", 523.700, 237.770], ["M9", 534.500, 237.770], ["M9", 631.700, 237.770], ["M9", 728.900, 237.770], ["M9", 826.100, 237.770], ["M9", 836.900, 237.770], ["M9", 26.900, 239.370], ["M9", 37.700, 239.370], ["M9", 124.100, 239.370], ["M9", 134.900, 239.370], ["M9", 232.100, 239.370], ["M9", 329.300, 239.370], ["M9", 426.500, 239.370], ["M9", 437.300, 239.370], ["M9", 523.700, 239.370], ["M9", 534.500, 239.370], ["M9", 631.700, 239.370], ["M9", 728.900, 239.370], ["M9", 826.100, 239.370], ["M9", 836.900, 239.370], ["M9", 26.900, 240.970], ["M9", 37.700, 240.970], ["M9", 124.100, 240.970], ["M9", 134.900, 240.970], ["M9", 232.100, 240.970], ["M9", 329.300, 240.970], ["M9", 426.500, 240.970], ["M9", 437.300, 240.970], ["M9", 523.700, 240.970], ["M9", 534.500, 240.970], ["M9", 631.700, 240.970], ["M9", 728.900, 240.970], ["M9", 826.100, 240.970], ["M9", 836.900, 240.970], ["M9", 26.900, 242.570], ["M9", 37.700, 242.570], ["M9", 124.100, 242.570], ["M9", 134.900, 242.570], ["M9", 232.100, 242.570], ["M9", 329.300, 242.570], ["M9", 426.500, 242.570], ["M9", 437.300, 242.570], ["M9", 523.700, 242.570], ["M9", 534.500, 242.570], ["M9", 631.700, 242.570], ["M9", 728.900, 242.570], ["M9", 826.100, 242.570], ["M9", 836.900, 242.570], ["M9", 26.900, 244.170], ["M9", 37.700, 244.170], ["M9", 124.100, 244.170], ["M9", 134.900, 244.170], ["M9", 232.100, 244.170], ["M9", 329.300, 244.170], ["M9", 426.500, 244.170], ["M9", 437.300, 244.170], ["M9", 523.700, 244.170], ["M9", 534.500, 244.170], ["M9", 631.700, 244.170], ["M9", 728.900, 244.170], ["M9", 826.100, 244.170], ["M9", 836.900, 244.170], ["M9", 26.900, 245.770], ["M9", 37.700, 245.770], ["M9", 124.100, 245.770], ["M9", 134.900, 245.770], ["M9", 232.100, 245.770], ["M9", 329.300, 245.770], ["M9", 426.500, 245.770], ["M9", 437.300, 245.770], ["M9", 523.700, 245.770], ["M9", 534.500, 245.770], ["M9", 631.700, 245.770], ["M9", 728.900, 245.770], ["M9", 826.100, 245.770], ["M9", 836.900, 245.770], ["M9", 26.900, 247.370], ["M9", 37.700, 247.370], ["M9", 124.100, 247.370], ["M9", 134.900, 247.370], ["M9", 232.100, 247.370], ["M9", 329.300, 247.370], ["M9", 426.500, 247.370], ["M9", 437.300, 247.370], ["M9", 523.700, 247.370], ["M9", 534.500, 247.370], ["M9", 631.700, 247.370], ["M9", 728.900, 247.370], ["M9", 826.100, 247.370], ["M9", 836.900, 247.370], ["M9", 26.900, 248.970], ["M9", 37.700, 248.970], ["M9", 124.100, 248.970], ["M9", 134.900, 248.970], ["M9", 232.100, 248.970], ["M9", 329.300, 248.970], ["M9", 426.500, 248.970], ["M9", 437.300, 248.970], ["M9", 523.700, 248.970], ["M9", 534.500, 248.970], ["M9", 631.700, 248.970], ["M9", 728.900, 248.970], ["M9", 826.100, 248.970], ["M9", 836.900, 248.970], ["M9", 26.900, 250.570], ["M9", 37.700, 250.570], ["M9", 124.100, 250.570], ["M9", 134.900, 250.570], ["M9", 232.100, 250.570], ["M9", 329.300, 250.570], ["M9", 426.500, 250.570], ["M9", 437.300, 250.570], ["M9", 523.700, 250.570], ["M9", 534.500, 250.570], ["M9", 631.700, 250.570], ["M9", 728.900, 250.570], ["M9", 826.100, 250.570], ["M9", 836.900, 250.570]]
sources.VSS = [["M9", 78.300, 36.170], ["M9", 89.100, 36.170], ["M9", 175.500, 36.170], ["M9", 186.300, 36.170], ["M9", 283.500, 36.170], ["M9", 380.700, 36.170], ["M9", 477.900, 36.170], ["M9", 488.700, 36.170], ["M9", 575.100, 36.170], ["M9", 585.900, 36.170], ["M9", 683.100, 36.170], ["M9", 780.300, 36.170], ["M9", 78.300, 37.770], ["M9", 89.100, 37.770], ["M9", 175.500, 37.770], ["M9", 186.300, 37.770], ["M9", 283.500, 37.770], ["M9", 380.700, 37.770], ["M9", 477.900, 37.770], ["M9", 488.700, 37.770], ["M9", 575.100, 37.770], ["M9", 585.900, 37.770], ["M9", 683.100, 37.770], ["M9", 780.300, 37.770], ["M9", 78.300, 39.370], ["M9", 89.100, 39.370], ["M9", 175.500, 39.370], ["M9", 186.300, 39.370], ["M9", 283.500, 39.370], ["M9", 380.700, 39.370], ["M9", 477.900, 39.370], ["M9", 488.700, 39.370], ["M9", 575.100, 39.370], ["M9", 585.900, 39.370], ["M9", 683.100, 39.370], ["M9", 780.300, 39.370], ["M9", 78.300, 40.970], ["M9", 89.100, 40.970], ["M9", 175.500, 40.970], ["M9", 186.300, 40.970], ["M9", 283.500, 40.970], ["M9", 380.700, 40.970], ["M9", 477.900, 40.970], ["M9", 488.700, 40.970], ["M9", 575.100, 40.970], ["M9", 585.900, 40.970], ["M9", 683.100, 40.970], ["M9", 780.300, 40.970], ["M9", 78.300, 42.570], ["M9", 89.100, 42.570], ["M9", 175.500, 42.570], ["M9", 186.300, 42.570], ["M9", 283.500, 42.570], ["M9", 380.700, 42.570], ["M9", 477.900, 42.570], ["M9", 488.700, 42.570], ["M9", 575.100, 42.570], ["M9", 585.900, 42.570], ["M9", 683.100, 42.570], ["M9", 780.300, 42.570], ["M9", 78.300, 44.170], ["M9", 89.100, 44.170], ["M9", 175.500, 44.170], ["M9", 186.300, 44.170], ["M9", 283.500, 44.170], ["M9", 380.700, 44.170], ["M9", 477.900, 44.170], ["M9", 488.700, 44.170], ["M9", 575.100, 44.170], ["M9", 585.900, 44.170], ["M9", 683.100, 44.170], ["M9", 780.300, 44.170], ["M9", 78.300, 45.770], ["M9", 89.100, 45.770], ["M9", 175.500, 45.770], ["M9", 186.300, 45.770], ["M9", 283.500, 45.770], ["M9", 380.700, 45.770], ["M9", 477.900, 45.770], ["M9", 488.700, 45.770], ["M9", 575.100, 45.770], ["M9", 585.900, 45.770], ["M9", 683.100, 45.770], ["M9", 780.300, 45.770], ["M9", 78.300, 47.370], ["M9", 89.100, 47.370], ["M9", 175.500, 47.370], ["M9", 186.300, 47.370], ["M9", 283.500, 47.370], ["M9", 380.700, 47.370], ["M9", 477.900, 47.370], ["M9", 488.700, 47.370], ["M9", 575.100, 47.370], ["M9", 585.900, 47.370], ["M9", 683.100, 47.370], ["M9", 780.300, 47.370], ["M9", 78.300, 48.970], ["M9", 89.100, 48.970], ["M9", 175.500, 48.970], ["M9", 186.300, 48.970], ["M9", 283.500, 48.970], ["M9", 380.700, 48.970], ["M9", 477.900, 48.970], ["M9", 488.700, 48.970], ["M9", 575.100, 48.970], ["M9", 585.900, 48.970], ["M9", 683.100, 48.970], ["M9", 780.300, 48.970], ["M9", 78.300, 50.570], ["M9", 89.100, 50.570], ["M9", 175.500, 50.570], ["M9", 186.300, 50.570], ["M9", 283.500, 50.570], ["M9", 380.700, 50.570], ["M9", 477.900, 50.570], ["M9", 488.700, 50.570], ["M9", 575.100, 50.570], ["M9", 585.900, 50.570], ["M9", 683.100, 50.570], ["M9", 780.300, 50.570], ["M9", 24.300, 86.170], ["M9", 35.100, 86.170], ["M9", 132.300, 86.170], ["M9", 229.500, 86.170], ["M9", 326.700, 86.170], ["M9", 337.500, 86.170], ["M9", 423.900, 86.170], ["M9", 434.700, 86.170], ["M9", 531.900, 86.170], ["M9", 629.100, 86.170], ["M9", 726.300, 86.170], ["M9", 737.100, 86.170], ["M9", 823.500, 86.170], ["M9", 834.300, 86.170], ["M9", 24.300, 87.770], ["M9", 35.100, 87.770], ["M9", 132.300, 87.770], ["M9", 229.500, 87.770], ["M9", 326.700, 87.770], ["M9", 337.500, 87.770], ["M9", 423.900, 87.770], ["M9", 434.700, 87.770], ["M9", 531.900, 87.770], ["M9", 629.100, 87.770], ["M9", 726.300, 87.770], ["M9", 737.100, 87.770], ["M9", 823.500, 87.770], ["M9", 834.300, 87.770], ["M9", 24.300, 89.370], ["M9", 35.100, 89.370], ["M9", 132.300, 89.370], ["M9", 229.500, 89.370], ["M9", 326.700, 89.370], ["M9", 337.500, 89.370], ["M9", 423.900, 89.370], ["M9", 434.700, 89.370], ["M9", 531.900, 89.370], ["M9", 629.100, 89.370], ["M9", 726.300, 89.370], ["M9", 737.100, 89.370], ["M9", 823.500, 89.370], ["M9", 834.300, 89.370], ["M9", 24.300, 90.970], ["M9", 35.100, 90.970], ["M9", 132.300, 90.970], ["M9", 229.500, 90.970], ["M9", 326.700, 90.970], ["M9", 337.500, 90.970], ["M9", 423.900, 90.970], ["M9", 434.700, 90.970], ["M9", 531.900, 90.970], ["M9", 629.100, 90.970], ["M9", 726.300, 90.970], ["M9", 737.100, 90.970], ["M9", 823.500, 90.970], ["M9", 834.300, 90.970], ["M9", 24.300, 92.570], ["M9", 35.100, 92.570], ["M9", 132.300, 92.570], ["M9", 229.500, 92.570], ["M9", 326.700, 92.570], ["M9", 337.500, 92.570], ["M9", 423.900, 92.570], ["M9", 434.700, 92.570], ["M9", 531.900, 92.570], ["M9", 629.100, 92.570], ["M9", 726.300, 92.570], ["M9", 737.100, 92.570], ["M9", 823.500, 92.570], ["M9", 834.300, 92.570], ["M9", 24.300, 94.170], ["M9", 35.100, 94.170], ["M9", 132.300, 94.170], ["M9", 229.500, 94.170], ["M9", 326.700, 94.170], ["M9", 337.500, 94.170], ["M9", 423.900, 94.170], ["M9", 434.700, 94.170], ["M9", 531.900, 94.170], ["M9", 629.100, 94.170], ["M9", 726.300, 94.170], ["M9", 737.100, 94.170], ["M9", 823.500, 94.170], ["M9", 834.300, 94.170], ["M9", 24.300, 95.770], ["M9", 35.100, 95.770], ["M9", 132.300, 95.770], ["M9", 229.500, 95.770], ["M9", 326.700, 95.770], ["M9", 337.500, 95.770], ["M9", 423.900, 95.770], ["M9", 434.700, 95.770], ["M9", 531.900, 95.770], ["M9", 629.100, 95.770], ["M9", 726.300, 95.770], ["M9", 737.100, 95.770], ["M9", 823.500, 95.770], ["M9", 834.300, 95.770], ["M9", 24.300, 97.370], ["M9", 35.100, 97.370], ["M9", 132.300, 97.370], ["M9", 229.500, 97.370], ["M9", 326.700, 97.370], ["M9", 337.500, 97.370], ["M9", 423.900, 97.370], ["M9", 434.700, 97.370], ["M9", 531.900, 97.370], ["M9", 629.100, 97.370], ["M9", 726.300, 97.370], ["M9", 737.100, 97.370], ["M9", 823.500, 97.370], ["M9", 834.300, 97.370], ["M9", 24.300, 98.970], ["M9", 35.100, 98.970], ["M9", 132.300, 98.970], ["M9", 229.500, 98.970], ["M9", 326.700, 98.970], ["M9", 337.500, 98.970], ["M9", 423.900, 98.970], ["M9", 434.700, 98.970], ["M9", 531.900, 98.970], ["M9", 629.100, 98.970], ["M9", 726.300, 98.970], ["M9", 737.100, 98.970], ["M9", 823.500, 98.970], ["M9", 834.300, 98.970], ["M9", 24.300, 100.570], ["M9", 35.100, 100.570], ["M9", 132.300, 100.570], ["M9", 229.500, 100.570], ["M9", 326.700, 100.570], ["M9", 337.500, 100.570], ["M9", 423.900, 100.570], ["M9", 434.700, 100.570], ["M9", 531.900, 100.570], ["M9", 629.100, 100.570], ["M9", 726.300, 100.570], ["M9", 737.100, 100.570], ["M9", 823.500, 100.570], ["M9", 834.300, 100.570], ["M9", 78.300, 136.170], ["M9", 89.100, 136.170], ["M9", 175.500, 136.170], ["M9", 186.300, 136.170], ["M9", 283.500, 136.170], ["M9", 380.700, 136.170], ["M9", 477.900, 136.170], ["M9", 488.700, 136.170], ["M9", 575.100, 136.170], ["M9", 585.900, 136.170], ["M9", 683.100, 136.170], ["M9", 780.300, 136.170], ["M9", 78.300, 137.770], ["M9", 89.100, 137.770], ["M9", 175.500, 137.770], ["M9", 186.300, 137.770], ["M9", 283.500, 137.770], ["M9", 380.700, 137.770], ["M9", 477.900, 137.770], ["M9", 488.700, 137.770], ["M9", 575.100, 137.770], ["M9", 585.900, 137.770], ["M9", 683.100, 137.770], ["M9", 780.300, 137.770], ["M9", 78.300, 139.370], ["M9", 89.100, 139.370], ["M9", 175.500, 139.370], ["M9", 186.300, 139.370], ["M9", 283.500, 139.370], ["M9", 380.700, 139.370], ["M9", 477.900, 139.370], ["M9", 488.700, 139.370], ["M9", 575.100, 139.370], ["M9", 585.900, 139.370], ["M9", 683.100, 139.370], ["M9", 780.300, 139.370], ["M9", 78.300, 140.970], ["M9", 89.100, 140.970], ["M9", 175.500, 140.970], ["M9", 186.300, 140.970], ["M9", 283.500, 140.970], ["M9", 380.700, 140.970], ["M9", 477.900, 140.970], ["M9", 488.700, 140.970], ["M9", 575.100, 140.970], ["M9", 585.900, 140.970], ["M9", 683.100, 140.970], ["M9", 780.300, 140.970], ["M9", 78.300, 142.570], ["M9", 89.100, 142.570], ["M9", 175.500, 142.570], ["M9", 186.300, 142.570], ["M9", 283.500, 142.570], ["M9", 380.700, 142.570], ["M9", 477.900, 142.570], ["M9", 488.700, 142.570], ["M9", 575.100, 142.570], ["M9", 585.900, 142.570], ["M9", 683.100, 142.570], ["M9", 780.300, 142.570], ["M9", 78.300, 144.170], ["M9", 89.100, 144.170], ["M9", 175.500, 144.170], ["M9", 186.300, 144.170], ["M9", 283.500, 144.170], ["M9", 380.700, 144.170], ["M9", 477.900, 144.170], ["M9", 488.700, 144.170], ["M9", 575.100, 144.170], ["M9", 585.900, 144.170], ["M9", 683.100, 144.170], ["M9", 780.300, 144.170], ["M9", 78.300, 145.770], ["M9", 89.100, 145.770], ["M9", 175.500, 145.770], ["M9", 186.300, 145.770], ["M9", 283.500, 145.770], ["M9", 380.700, 145.770], ["M9", 477.900, 145.770], ["M9", 488.700, 145.770], ["M9", 575.100, 145.770], ["M9", 585.900, 145.770], ["M9", 683.100, 145.770], ["M9", 780.300, 145.770], ["M9", 78.300, 147.370], ["M9", 89.100, 147.370], ["M9", 175.500, 147.370], ["M9", 186.300, 147.370], ["M9", 283.500, 147.370], ["M9", 380.700, 147.370], ["M9", 477.900, 147.370], ["M9", 488.700, 147.370], ["M9", 575.100, 147.370], ["M9", 585.900, 147.370], ["M9", 683.100, 147.370], ["M9", 780.300, 147.370], ["M9", 78.300, 148.970], ["M9", 89.100, 148.970], ["M9", 175.500, 148.970], ["M9", 186.300, 148.970], ["M9", 283.500, 148.970], ["M9", 380.700, 148.970], ["M9", 477.900, 148.970], ["M9", 488.700, 148.970], ["M9", 575.100, 148.970], ["M9", 585.900, 148.970], ["M9", 683.100, 148.970], ["M9", 780.300, 148.970], ["M9", 78.300, 150.570], ["M9", 89.100, 150.570], ["M9", 175.500, 150.570], ["M9", 186.300, 150.570], ["M9", 283.500, 150.570], ["M9", 380.700, 150.570], ["M9", 477.900, 150.570], ["M9", 488.700, 150.570], ["M9", 575.100, 150.570], ["M9", 585.900, 150.570], ["M9", 683.100, 150.570], ["M9", 780.300, 150.570], ["M9", 24.300, 186.170], ["M9", 35.100, 186.170], ["M9", 132.300, 186.170], ["M9", 229.500, 186.170], ["M9", 326.700, 186.170], ["M9", 337.500, 186.170], ["M9", 423.900, 186.170], ["M9", 434.700, 186.170], ["M9", 531.900, 186.170], ["M9", 629.100, 186.170], ["M9", 726.300, 186.170], ["M9", 737.100, 186.170], ["M9", 823.500, 186.170], ["M9", 834.300, 186.170], ["M9", 24.300, 187.770], ["M9", 35.100, 187.770], ["M9", 132.300, 187.770], ["M9", 229.500, 187.770], ["M9", 326.700, 187.770], ["M9", 337.500, 187.770], ["M9", 423.900, 187.770], ["M9", 434.700, 187.770], ["M9", 531.900, 187.770], ["M9", 629.100, 187.770], ["M9", 726.300, 187.770], ["M9", 737.100, 187.770], ["M9", 823.500, 187.770], ["M9", 834.300, 187.770], ["M9", 24.300, 189.370], ["M9", 35.100, 189.370], ["M9", 132.300, 189.370], ["M9", 229.500, 189.370], ["M9", 326.700, 189.370], ["M9", 337.500, 189.370], ["M9", 423.900, 189.370], ["M9", 434.700, 189.370], ["M9", 531.900, 189.370], ["M9", 629.100, 189.370], ["M9", 726.300, 189.370], ["M9", 737.100, 189.370], ["M9", 823.500, 189.370], ["M9", 834.300, 189.370], ["M9", 24.300, 190.970], ["M9", 35.100, 190.970], ["M9", 132.300, 190.970], ["M9", 229.500, 190.970], ["M9", 326.700, 190.970], ["M9", 337.500, 190.970], ["M9", 423.900, 190.970], ["M9", 434.700, 190.970], ["M9", 531.900, 190.970], ["M9", 629.100, 190.970], ["M9", 726.300, 190.970], ["M9", 737.100, 190.970], ["M9", 823.500, 190.970], ["M9", 834.300, 190.970], ["M9", 24.300, 192.570], ["M9", 35.100, 192.570], ["M9", 132.300, 192.570], ["M9", 229.500, 192.570], ["M9", 326.700, 192.570], ["M9", 337.500, 192.570], ["M9", 423.900, 192.570], ["M9", 434.700, 192.570], ["M9", 531.900, 192.570], ["M9", 629.100, 192.570], ["M9", 726.300, 192.570], ["M9", 737.100, 192.570], ["M9", 823.500, 192.570], ["M9", 834.300, 192.570], ["M9", 24.300, 194.170], ["M9", 35.100, 194.170], ["M9", 132.300, 194.170], ["M9", 229.500, 194.170], ["M9", 326.700, 194.170], ["M9", 337.500, 194.170], ["M9", 423.900, 194.170], ["M9", 434.700, 194.170], ["M9", 531.900, 194.170], ["M9", 629.100, 194.170], ["M9", 726.300, 194.170], ["M9", 737.100, 194.170], ["M9", 823.500, 194.170], ["M9", 834.300, 194.170], ["M9", 24.300, 195.770], ["M9", 35.100, 195.770], ["M9", 132.300, 195.770], ["M9", 229.500, 195.770], ["M9", 326.700, 195.770], ["M9", 337.500, 195.770], ["M9", 423.900, 195.770], ["M9", 434.700, 195.770], ["M9", 531.900, 195.770], ["M9", 629.100, 195.770], ["M9", 726.300, 195.770], ["M9", 737.100, 195.770], ["M9", 823.500, 195.770], ["M9", 834.300, 195.770], ["M9", 24.300, 197.370], ["M9", 35.100, 197.370], ["M9", 132.300, 197.370], ["M9", 229.500, 197.370], ["M9", 326.700, 197.370], ["M9", 337.500, 197.370], ["M9", 423.900, 197.370], ["M9", 434.700, 197.370], ["M9", 531.900, 197.370], ["M9", 629.100, 197.370], ["M9", 726.300, 197.370], ["M9", 737.100, 197.370], ["M9", 823.500, 197.370], ["M9", 834.300, 197.370], ["M9", 24.300, 198.970], ["M9", 35.100, 198.970], ["M9", 132.300, 198.970], ["M9", 229.500, 198.970], ["M9", 326.700, 198.970], ["M9", 337.500, 198.970], ["M9", 423.900, 198.970], ["M9", 434.700, 198.970], ["M9", 531.900, 198.970], ["M9", 629.100, 198.970], ["M9", 726.300, 198.970], ["M9", 737.100, 198.970], ["M9", 823.500, 198.970], ["M9", 834.300, 198.970], ["M9", 24.300, 200.570], ["M9", 35.100, 200.570], ["M9", 132.300, 200.570], ["M9", 229.500, 200.570], ["M9", 326.700, 200.570], ["M9", 337.500, 200.570], ["M9", 423.900, 200.570], ["M9", 434.700, 200.570], ["M9", 531.900, 200.570], ["M9", 629.100, 200.570], ["M9", 726.300, 200.570], ["M9", 737.100, 200.570], ["M9", 823.500, 200.570], ["M9", 834.300, 200.570], ["M9", 78.300, 236.170], ["M9", 89.100, 236.170], ["M9", 175.500, 236.170], ["M9", 186.300, 236.170], ["M9", 283.500, 236.170], ["M9", 380.700, 236.170], ["M9", 477.900, 236.170], ["M9", 488.700, 236.170], ["M9", 575.100, 236.170], ["M9", 585.900, 236.170], ["M9", 683.100, 236.170], ["M9", 780.300, 236.170], ["M9", 78.300, 237.770], ["M9", 89.100, 237.770], ["M9", 175.500, 237.770], ["M9", 186.300, 237.770], ["M9", 283.500, 237.770], ["M9", 380.700, 237.770], ["M9", 477.900, 237.770], ["M9", 488.700, 237.770], ["M9", 575.100, 237.770], ["M9", 585.900, 237.770], ["M9", 683.100, 237.770], ["M9", 780.300, 237.770], ["M9", 78.300, 239.370], ["M9", 89.100, 239.370], ["M9", 175.500, 239.370], ["M9", 186.300, 239.370], ["M9", 283.500, 239.370], ["M9", 380.700, 239.370], ["M9", 477.900, 239.370], ["M9", 488.700, 239.370], ["M9", 575.100, 239.370], ["M9", 585.900, 239.370], ["M9", 683.100, 239.370], ["M9", 780.300, 239.370], ["M9", 78.300, 240.970], ["M9", 89.100, 240.970], ["M9", 175.500, 240.970], ["M9", 186.300, 240.970], ["M9", 283.500, 240.970], ["M9", 380.700, 240.970], ["M9", 477.900, 240.970], ["M9", 488.700, 240.970], ["M9", 575.100, 240.970], ["M9", 585.900, 240.970], ["M9", 683.100, 240.970], ["M9", 780.300, 240.970], ["M9", 78.300, 242.570], ["M9", 89.100, 242.570], ["M9", 175.500, 242.570], ["M9", 186.300, 242.570], ["M9", 283.500, 242.570], ["M9", 380.700, 242.570], ["M9", 477.900, 242.570], ["M9", 488.700, 242.570], ["M9", 575.100, 242.570], ["M9", 585.900, 242.570], ["M9", 683.100, 242.570], ["M9", 780.300, 242.570], ["M9", 78.300, 244.170], ["M9", 89.100, 244.170], ["M9", 175.500, 244.170], ["M9", 186.300, 244.170], ["M9", 283.500, 244.170], ["M9", 380.700, 244.170], ["M9", 477.900, 244.170], ["M9", 488.700, 244.170], ["M9", 575.100, 244.170], ["M9", 585.900, 244.170], ["M9", 683.100, 244.170], ["M9", 780.300, 244.170], ["M9", 78.300, 245.770], ["M9", 89.100, 245.770], ["M9", 175.500, 245.770], ["M9", 186.300, 245.770], ["M9", 283.500, 245.770], ["M9", 380.700, 245.770], ["M9", 477.900, 245.770], ["M9", 488.700, 245.770], ["M9", 575.100, 245.770], ["M9", 585.900, 245.770], ["M9", 683.100, 245.770], ["M9", 780.300, 245.770], ["M9", 78.300, 247.370], ["M9", 89.100, 247.370], ["M9", 175.500, 247.370], ["M9", 186.300, 247.370], ["M9", 283.500, 247.370], ["M9", 380.700, 247.370], ["M9", 477.900, 247.370], ["M9", 488.700, 247.370], ["M9", 575.100, 247.370], ["M9", 585.900, 247.370], ["M9", 683.100, 247.370], ["M9", 780.300, 247.370], ["M9", 78.300, 248.970], ["M9", 89.100, 248.970], ["M9", 175.500, 248.970], ["M9", 186.300, 248.970], ["M9", 283.500, 248.970], ["M9", 380.700, 248.970], ["M9", 477.900, 248.970], ["M9", 488.700, 248.970], ["M9", 575.100, 248.970], ["M9", 585.900, 248.970], ["M9", 683.100, 248.970], ["M9", 780.300, 248.970], ["M9", 78.300, 250.570], ["M9", 89.100, 250.570], ["M9", 175.500, 250.570], ["M9", 186.300, 250.570], ["M9", 283.500, 250.570], ["M9", 380.700, 250.570], ["M9", 477.900, 250.570], ["M9", 488.700, 250.570], ["M9", 575.100, 250.570], ["M9", 585.900, 250.570], ["M9", 683.100, 250.570], ["M9", 780.300, 250.570]]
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
