# ============================================================================
# export_views.tcl: netlist and DEF of a laypnr database
# ============================================================================

# Other tools can't read laypnr's database, so each stage that leaves the
# flow is handed on as Verilog and DEF.
read_db $::env(EXPORT_DB)
write_verilog $::env(EXPORT_NETLIST)
write_def $::env(EXPORT_DEF)
