# NETS HELD CONSTANT
# The functional constraints hold test_mode at 0, and repair skips every
# net that case analysis makes constant: the test_mode trunk from the port
# buffer to the four group buffers, and the reset bypass select that runs
# along the partitions. Run R6's final report read 1,124 ps and 534 ps of
# slew on them against 320 ps. Slew is judged in every mode, so these nets
# are repaired with test_mode free, and the constant is set again before
# the ECO's own repair.
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 15 -cap_margin 10
set_case_analysis 0 [get_ports test_mode]
