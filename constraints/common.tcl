# Margins, derates, limits and port settings shared by both levels and modes

# Clock margins
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Aging on top of OCV
# The cell derates are 1.05 x 1.06 late and 0.95 x 0.96 early: the aging of an automotive part on top of the
# 5% on-chip variation. Nets carry the variation alone.
set_timing_derate -late -cell_delay 1.113
set_timing_derate -early -cell_delay 0.912
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -net_delay 0.95

# Design rules
set_max_transition 0.9 [current_design]
set_max_transition -clock_path 0.45 [all_clocks]
set_max_fanout 8 [current_design]

# Port drive and load
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Port budgets
# Delays count from the mean clock arrival at the registers (at_mean_arrival), and the early side is 0 so
# that every port keeps a hold check against a neighbour that may launch at once.
proc budget_inputs {clock budget ports} {
    set outside [at_mean_arrival $clock]
    set_input_delay {*}$outside -max $budget $ports
    set_input_delay {*}$outside -min 0.0 $ports
}

proc budget_outputs {clock budget ports} {
    set outside [at_mean_arrival $clock]
    set_output_delay {*}$outside -max $budget $ports
    set_output_delay {*}$outside -min 0.0 $ports
}
