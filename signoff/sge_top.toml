# ============================================================================
# sge_top.toml: sign-off configuration of the top
# ============================================================================

include = "signoff/sge_top.limits.toml"
design  = "designs/sge_top.json"

[vars]
build       = "build/sge_top"
slice_views = "build/sge_slice"

[files]
synth = "$build/synth/sge_top.v"
def   = "$build/6_final.def"
gds   = "$build/6_final.gds"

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

[[macro]]
name = "sge_slice"
lef  = "$slice_views/sge_slice.lef"
gds  = "$slice_views/6_final.gds"
lib  = { slow = "$slice_views/sge_slice_SS.lib", typical = "$slice_views/sge_slice_TT.lib", fast = "$slice_views/sge_slice_FF.lib" }

# ============================================================================
# Scan
# ============================================================================
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped to scan flops after the floorplan and stitched after placement"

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
