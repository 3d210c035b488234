# ============================================================================
# repair_setup.tcl: settings of the router's setup repair
# ============================================================================

# Repair gives up on a design whose worst end it judges out of reach, and
# then leaves the ends that it could still close. Keep it going on those.
set_opt_config -close_reachable 1
