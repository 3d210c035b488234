# ============================================================================
# clock_estimates.tcl: clock tree estimates from the extraction rules
# ============================================================================

set_extraction_rules_file $::platform/rcx_patterns.rules
