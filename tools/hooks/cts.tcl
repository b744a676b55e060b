# laypnr: bound the skew that the tree builder may spend on timing, below the
# 0.6 ns of smp and dec, with room for routing
set cts_args {-max_skew 0.45}
