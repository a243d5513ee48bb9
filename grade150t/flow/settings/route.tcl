# setup slack kept in the final repairs: the goal of 0.2 ns and 0.1 ns for
# what detailed routing of the repaired nets changes
set timing_setup_margin 0.3
set recover_power_percent 100
