# ============================================================================
# power_whole.toml: power over the whole workload
# ============================================================================

# The power check's default, with no window.
