# ============================================================================
# bench_top_renamed.sed  Frees the name ring_stop for a fault wrapper
# ============================================================================
s/^module ring_stop (/module ring_stop_inner (/
