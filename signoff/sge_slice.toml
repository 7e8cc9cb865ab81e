# ============================================================================
# sge_slice.toml: sign-off configuration of the hardened slice
# ============================================================================

include  = "signoff/sge_slice.limits.toml"
design   = "designs/sge_slice.json"
# The timing audit traces each of the 1,290 ports on its own: it traced
# 1,227 in func at SS within its first 60 minutes on a loaded machine.
patience = 3

[vars]
build = "build/sge_slice"

[files]
synth = "$build/synth/sge_slice.v"
def   = "$build/6_final.def"
gds   = "$build/6_final.gds"

# ============================================================================
# Modes
# ============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/sge_slice.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sge_slice.shift.sdc"]

# ============================================================================
# Port budgets
# ============================================================================
# Stream pins face the top's register slices and take 200 ps. Pins that
# cross the slice row from the west strip take 300 ps. The minimum of
# -10 ps on both sides is the residual skew between the top's and the
# slice's registers.
[[timing.port]]
name      = ["mem_*", "res_*"]
modes     = ["func"]
input_ns  = [-0.010, 0.200]
output_ns = [-0.010, 0.200]

[[timing.port]]
name      = ["sel_*", "job_*", "stat_*", "rst_n", "scan_in", "scan_out"]
modes     = ["func"]
input_ns  = [-0.010, 0.300]
output_ns = [-0.010, 0.300]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [-0.010, 4.0]
output_ns = [-0.010, 4.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# ============================================================================
# Macros
# ============================================================================
# The kit's model of the register file is single-ported, so the project's
# 1R1W model stands in for it.
[[macro]]
name  = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

# ============================================================================
# Scan
# ============================================================================
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped to scan flops after the floorplan and stitched after placement"

# ============================================================================
# Coverage
# ============================================================================
[[coverage.exclude]]
module = "sge_mapper"
text   = ["b_last_line[s] = 13'(b_line_a[s] > b_line_b[s] ? b_line_a[s] : b_line_b[s]);"]
reason = "the second byte of a BSS pair lies N bytes after the first within a job of 13 address bits, so its line is never the lower one"
