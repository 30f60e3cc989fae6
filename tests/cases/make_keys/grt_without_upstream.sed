# ============================================================================
# grt_without_upstream.sed : global route key without the clock tree key
# ============================================================================
s#^\(\$(call at_levels,7_grt\.odb\.key): \$(BUILD)/%/7_grt\.odb\.key:\) \$(BUILD)/%/6_cts\.odb\.key#\1#
