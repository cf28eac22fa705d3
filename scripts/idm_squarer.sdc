# idm_squarer synthesized alone, on the core clock of the top

create_clock -name clk -period 7.2727 [get_ports clk]

source constraints/common.tcl
source /opt/signoff/sdc.tcl

# Operand and square
# In the noise floor the operand comes through a three-way select from registers, and the square goes to
# registers, so each port takes a budget of 1.5 ns.
budget_inputs clk 1.5 [get_ports {operand[*]}]
budget_outputs clk 1.5 [get_ports {square[*]}]

# Reset
# The reset pin clears the registers asynchronously: a bound of one period replaces its recovery check.
set_input_delay -clock clk 0.0 [get_ports rst_n]
set_max_delay -ignore_clock_latency 7.2727 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
