# ============================================================================
# bank_gate_late.sed: bank copy with the footprint gate one cycle late
# ============================================================================

s/^module bev_bank (/module bev_bank_mutant (/
/^  clock_gate u_gate_s3 (/,/^  );/s/(s2_valid)/(s3_valid)/
