# markhor_idm, scan shift mode

# Clocks
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]

# Mode
# Shift mode holds scan_en high, which selects the scan data of every flop and opens every clock gate, and
# test_mode high, which bypasses the reset synchronizers so that the tester drives the resets from the pins.
set_case_analysis 1 [get_ports {scan_en test_mode}]

source constraints/common.tcl
set_load 0.020 [get_ports {dec*_valid dec*_data[*] dec*_last}]
source /opt/signoff/sdc.tcl

# Scan, north edge
# The tester and the chains share the cycle evenly: (40 - 0.22) / 2 = 19.89 ns each side, against the clock of
# each chain, where 18 is the ring chain.
set core_scan_in {}
set core_scan_out {}
for {set i 0} {$i < 18} {incr i} {
    lappend core_scan_in "scan_in\[$i\]"
    lappend core_scan_out "scan_out\[$i\]"
}
budget_inputs clk 19.89 [get_ports $core_scan_in]
budget_outputs clk 19.89 [get_ports $core_scan_out]
budget_inputs ring_clk 19.89 [get_ports {scan_in[18]}]
budget_outputs ring_clk 19.89 [get_ports {scan_out[18]}]

# Resets
# With the synchronizers bypassed the tester drives every reset pin from the pins, in step with its clock.
budget_inputs clk 19.89 [get_ports rst_n]
budget_inputs ring_clk 19.89 [get_ports ring_rst_n]

# Functional ports
# They hold still while the chains shift, and keep the functional budgets so that no endpoint is unconstrained.
budget_inputs clk 3.3 [get_ports {smp*_i[*] smp*_q[*]}]
budget_inputs clk 2.9 [get_ports {rp*_valid rp*_data[*] rp*_period[*] rp*_last}]
budget_outputs clk 2.9 [get_ports rp*_ready]
budget_inputs clk 3.6 [get_ports dec*_ready]
budget_outputs clk 3.6 [get_ports {dec*_valid dec*_data[*] dec*_last}]
budget_inputs clk 2.6 [get_ports {period_strobe period_number[*]}]
budget_outputs clk 2.6 [get_ports {slot_valid slot_index[*]}]
budget_inputs ring_clk 16.0 [get_ports {ring_in_valid ring_in_data[*]}]
budget_outputs ring_clk 16.0 [get_ports {ring_out_valid ring_out_data[*] ring_irq}]

# Crossings between clk and ring_clk
# In shift mode the two clocks still come from separate sources, and both run at 40 ns. The toggles cross as in
# functional mode, and so does the reset pin of the other domain while the synchronizers are bypassed. Each
# crossing is bounded by one period.
set_max_delay -ignore_clock_latency 40.0 -from [get_clocks ring_clk] -to [get_clocks clk]
# The same crossings, from the core domain to the ring domain.
set_max_delay -ignore_clock_latency 40.0 -from [get_clocks clk] -to [get_clocks ring_clk]
# A crossing has no hold relation between the asynchronous clocks.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# A crossing has no hold relation between the asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
