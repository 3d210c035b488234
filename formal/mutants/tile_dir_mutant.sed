# ============================================================================
# tile_dir_mutant.sed: tile directory copy with commit_valid[0] held at 1
# ============================================================================

s/^module tile_dir #($/module tile_dir_mutant #(/
s/^\(      commit_now\[l\]     = \)commit_valid\[l\] & ~commit_done\[l\];$/\1(l == 0 ? 1'b1 : commit_valid[l]) \& ~commit_done[l];/
