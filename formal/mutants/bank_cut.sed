# ============================================================================
# bank_cut.sed: bank copy with load enables and cut RAMs, formal only
# ============================================================================

# The formal clock_gate model returns its enable, so each gated block
# loads on core_clk when its gate is open.
s/^\(  always_ff @(posedge \)\(s3_clk\|s4_clk\|ret_clk\)) begin$/\1core_clk) if (\2) begin/

# Each RAM is told its number, under which the miter drives its read data
s/^  bank_ram u_ram\([0-3]\) ($/  bank_ram #(.INDEX(\1)) u_ram\1 (/
