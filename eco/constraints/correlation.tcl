# HOLD UNCERTAINTY
# The foundry's correlation of a sister design raised hold uncertainty to 10 ps at both corners.
set_clock_uncertainty -hold 10 [all_clocks]

# TRANSITION
set_max_transition 75 [current_design]
set_max_transition 75 -clock_path [all_clocks]
