# markhor_idm, functional mode, 150 MHz speed grade (release 2.0)

# Clocks
create_clock -name clk -period 6.6666 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]

# Mode
# Functional mode holds the scan shift and the test bypass off.
set_case_analysis 0 [get_ports {scan_en test_mode}]

source constraints/common.tcl
set_load 0.020 [get_ports {dec*_valid dec*_data[*] dec*_last}]
source /opt/signoff/sdc.tcl

# Samples, west edge
budget_inputs clk 3.3 [get_ports {smp*_i[*] smp*_q[*]}]

# Range profiles, west edge
budget_inputs clk 2.9 [get_ports {rp*_valid rp*_data[*] rp*_period[*] rp*_last}]
budget_outputs clk 2.9 [get_ports rp*_ready]

# Decoded output, east edge
budget_inputs clk 3.6 [get_ports dec*_ready]
budget_outputs clk 3.6 [get_ports {dec*_valid dec*_data[*] dec*_last}]

# Transmit sequencer, notch edges
budget_inputs clk 2.6 [get_ports {period_strobe period_number[*]}]
budget_outputs clk 2.6 [get_ports {slot_valid slot_index[*]}]

# Register ring, south edge
budget_inputs ring_clk 16.0 [get_ports {ring_in_valid ring_in_data[*]}]
budget_outputs ring_clk 16.0 [get_ports {ring_out_valid ring_out_data[*] ring_irq}]

# Scan, north edge
# The chains hold still in functional mode. Each side of the pin gets half of the cycle less the setup
# uncertainty, (6.6666 - 0.22) / 2 = 3.22 ns, against the clock of its chain: 18 is the ring chain.
set core_scan_in {}
set core_scan_out {}
for {set i 0} {$i < 18} {incr i} {
    lappend core_scan_in "scan_in\[$i\]"
    lappend core_scan_out "scan_out\[$i\]"
}
budget_inputs clk 3.22 [get_ports $core_scan_in]
budget_outputs clk 3.22 [get_ports $core_scan_out]
budget_inputs ring_clk 3.22 [get_ports {scan_in[18]}]
budget_outputs ring_clk 3.22 [get_ports {scan_out[18]}]

# Resets
# Both resets are asserted asynchronously and released through their own domain's synchronizer, so the pins
# are timed only to that synchronizer's reset pins: within one core period, and with no hold check.
set_input_delay -clock clk 0.0 [get_ports rst_n]
set_input_delay -clock ring_clk 0.0 [get_ports ring_rst_n]
# The reset pins are asynchronous: a bound of one core period replaces their recovery check.
set_max_delay -ignore_clock_latency 6.6666 -from [get_ports {rst_n ring_rst_n}]
# The reset pins are asynchronous: their removal has no relation to either clock.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Crossings between clk and ring_clk
# Only toggles pass between the domains, through synchronizers of two and three stages, with the request's
# address and data held stable while the toggle crosses. Each crossing is bounded by one core period, so that it
# lands within one cycle of the faster clock.
set_max_delay -ignore_clock_latency 6.6666 -from [get_clocks ring_clk] -to [get_clocks clk]
# The same crossings, from the core domain to the ring domain.
set_max_delay -ignore_clock_latency 6.6666 -from [get_clocks clk] -to [get_clocks ring_clk]
# A crossing has no hold relation between the asynchronous clocks.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# A crossing has no hold relation between the asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
