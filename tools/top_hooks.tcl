# ==========================================================================
# top_hooks.tcl : laypnr options that only the top's stages call
# ==========================================================================

# --------------------------------------------------------------------------
# Crosstalk
# --------------------------------------------------------------------------

# laypnr's repair also buffers nets that it finds exposed to coupling, on
# wires over hardened blocks among them, which no limit of this design asks
# for. The setting is kept in the database, so later stages inherit it.
proc skip_crosstalk_repair {} {
    set_signoff_parts -noise_cures 0
}

# --------------------------------------------------------------------------
# Extraction
# --------------------------------------------------------------------------

# laypnr's extractor keeps no parasitics of a layout with shorts or opens
# unless told to. The top's stages extract despite them, so that timing is
# still reported, and the router's report counts the faults.
proc extract_with_faults {rules} {
    extract_parasitics -ext_model_file $rules -allow_connection_faults
}
