# ============================================================================
# pnr_settings.tcl: layout tool settings sourced after each stage's read_db
# ============================================================================

# Repairs would otherwise buffer every net that runs over or into a slice
# against its neighbours' switching, which no limit asks for: at the top that
# took 42,920 buffers on the global routes and overfilled the channels.
set_signoff_parts -noise_cures 0
