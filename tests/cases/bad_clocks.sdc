# Constraints that no clock tree meets

source flow/cell_scheduler.sdc

# Slow every cell by 60%, which takes each tree past its insertion limit
set_timing_derate -late -cell_delay 1.6

# A clock path slew limit below what a clock buffer drives
set_max_transition 0.05 -clock_path [all_clocks]
