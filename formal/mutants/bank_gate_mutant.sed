# ============================================================================
# bank_gate_mutant.sed: bank copy with the footprint gate held open
# ============================================================================

s/^module bev_bank (/module bev_bank_mutant (/
/^  clock_gate u_gate_s3 (/,/^  );/s/(s2_valid)/(1'b1)/
