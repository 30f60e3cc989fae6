# ============================================================================
# cts_by_date.sed : clock tree stage on its script's date again
# ============================================================================
s#^\(\$(call at_levels,6_cts\.odb): \$(BUILD)/%/6_cts\.odb: \$(BUILD)/%/6_cts\.odb\.key\) |#\1 flow/cts.tcl |#
