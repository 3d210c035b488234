# ============================================================================
# routed_repair.tcl: laypnr's repair rounds on extracted parasitics
# ============================================================================

# Each round repairs setup, hold and limits on extracted wires, routes the
# change and extracts again, and a round that loses is undone.
repair_routed_timing -rounds 3 -hold_margin $::hold_margin \
  -extract_args [list -ext_model_file $::platform/rcx_patterns.rules]
