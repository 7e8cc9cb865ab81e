# ============================================================================
# sge_slice_eco.toml: sign-off configuration of the slice after the kit update
# ============================================================================

include  = "signoff/sge_slice.limits.toml"
design   = "designs/sge_slice.json"
# The timing audit traces each of the 1,290 ports on its own and took 130
# minutes at SS in the frozen slice's run (r15, run a); with no patience
# its sessions were stopped at 60 minutes (r17, run f).
patience = 3

[vars]
build  = "build/eco/sge_slice"
frozen = "build/sge_slice"
kit    = "build/eco/kit"

# The ECO changes no logic, so its netlist is compared with the frozen
# slice's synthesis.
[files]
synth = "$frozen/synth/sge_slice.v"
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
# Frozen slice
# ============================================================================
# Pins, their order along each edge and the outline are what the top was
# built against. Placement holds every cell of the frozen slice, the banks
# among them, where it stood: each replacement gate takes the name and the
# place of the banned cell that it replaces, and only new cells are placed.
[frozen]
start  = "$frozen/6_final.def"
keep   = ["pins", "pin_order", "outline", "placement"]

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

# ============================================================================
# ECO targets
# ============================================================================
# Instances that the ECO added, removed, resized or moved, as a share of the
# frozen slice's cells. A cell both resized and moved counts twice, so the
# share is never lower than the one of count-changes.
[[goal]]
figure = "eco_changed_cells_pct"
value  = "100 * (cells_added + cells_removed + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed)"
max    = 8
