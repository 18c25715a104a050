# ============================================================================
# gate_unconstrained.sdc  Slice clock without port budgets
# ============================================================================
create_clock -name fab_clk -period 1000 [get_ports fab_clk]
