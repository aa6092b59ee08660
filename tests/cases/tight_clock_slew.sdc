# ============================================================================
# tight_clock_slew.sdc  Functional constraints with an unreachable clock slew
# ============================================================================

source constraints/jrp_func.sdc

# A limit of 20 ps on clock paths, below the slew of any buffered clock net
set_max_transition -clock_path 0.02 [all_clocks]
