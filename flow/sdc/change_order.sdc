# ============================================================================
# change_order.sdc : second-stepping hold and transition constraints
# ============================================================================
# Read after a level's own constraints, which the base revision keeps.
# Times in ps.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
set hold_uncertainty 10.0
set_clock_uncertainty -hold $hold_uncertainty [all_clocks]

# ----------------------------------------------------------------------------
# Electrical
# ----------------------------------------------------------------------------
set_max_transition 110 [current_design]
