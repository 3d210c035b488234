# ============================================================================
# hold_options.tcl: options of the router's hold repair
# ============================================================================

# Hold repair pads ends that already meet the margin and aims past it. Only
# ends under the margin get cells, and the margin itself stays the level's.
set ::hold_options {-hold_missed_only}
