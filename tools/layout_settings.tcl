# ====================================================================
# layout_settings.tcl
# Layout tool settings kept in the database
# ====================================================================

# laypnr's repairs buffer nets into and over the SRAMs against crosstalk,
# which no limit of the specification asks for (RSZ-9970, RSZ-9972). The
# cures are turned off, so that they add no cells to the pin channels.
set_signoff_parts -noise_cures 0
