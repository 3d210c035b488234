# ============================================================================
# repair_design.tcl: settings of the router's limit repair
# ============================================================================

# Repair also buffers nets into and over hardened blocks for sharper edges
# against crosstalk, which no limit of the specification or of signoff asks
# for. At the top of release 1.1 that took 7,343 buffers on global routes.
# Slew, capacitance, fanout and wire length are still repaired.
set_signoff_parts -noise_cures 0
