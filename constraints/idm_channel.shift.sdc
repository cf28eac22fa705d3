# idm_channel, scan shift mode

# Core clock
create_clock -name clk -period 40.0 [get_ports clk]

# Mode
# Shift mode holds scan_en high, which selects the scan data of every flop and opens every clock gate, and
# test_mode high, as the top does while the tester drives the resets from the pins.
set_case_analysis 1 [get_ports {scan_en test_mode}]

source constraints/common.tcl
set_load 0.020 [get_ports {dec_valid dec_data[*] dec_last}]
source /opt/signoff/sdc.tcl

# The partition and the top share the cycle evenly, as in functional mode: (40 - 0.22) / 2 = 19.89 ns each.
set budget 19.89

# Scan
budget_inputs clk $budget [get_ports {scan_in[*]}]
budget_outputs clk $budget [get_ports {scan_out[*]}]

# Reset
budget_inputs clk $budget [get_ports rst_n]

# Functional ports
# They hold still while the chains shift, and keep a budget so that no endpoint is left unconstrained.
budget_inputs clk $budget [get_ports {smp_i[*] smp_q[*] period_start period_number[*] sweep_start}]
budget_inputs clk $budget [get_ports {erase_valid erase_bit erase_period[*]}]
budget_inputs clk $budget [get_ports {cfg_seed_a1[*] cfg_seed_a2[*] cfg_seed_b1[*] cfg_seed_b2[*]}]
budget_inputs clk $budget [get_ports {rp_valid rp_data[*] rp_period[*] rp_last dec_ready}]
budget_outputs clk $budget [get_ports {mag_valid mag_a[*] mag_b[*] rp_ready sts_rp_drop sts_rp_len}]
budget_outputs clk $budget [get_ports {dec_valid dec_data[*] dec_last}]
