# ============================================================================
# eco_changes.tcl: ECO changes of bev_bank
# ============================================================================

# The ECO stage applies these changes in this order. The list holds none.
