# idm_channel, functional mode, 150 MHz speed grade (release 2.0)

# Core clock
create_clock -name clk -period 6.6666 [get_ports clk]

# Mode
# Functional mode holds scan shift and test mode off, as the top does.
set_case_analysis 0 [get_ports {scan_en test_mode}]

source constraints/common.tcl
set_load 0.020 [get_ports {dec_valid dec_data[*] dec_last}]
source /opt/signoff/sdc.tcl

# Every input is registered at the pin and every output leaves a flop, so the top and the partition share the
# cycle evenly. Each side gets half of the period less the setup uncertainty: (6.6666 - 0.22) / 2 = 3.22 ns.
set budget 3.22

# Samples and period strobes
budget_inputs clk $budget [get_ports {smp_i[*] smp_q[*] period_start period_number[*] sweep_start}]

# Magnitudes
budget_outputs clk $budget [get_ports {mag_valid mag_a[*] mag_b[*]}]

# Erasure bits and code seeds
budget_inputs clk $budget [get_ports {erase_valid erase_bit erase_period[*]}]
budget_inputs clk $budget [get_ports {cfg_seed_a1[*] cfg_seed_a2[*] cfg_seed_b1[*] cfg_seed_b2[*]}]

# Range profiles
budget_inputs clk $budget [get_ports {rp_valid rp_data[*] rp_period[*] rp_last}]
budget_outputs clk $budget [get_ports rp_ready]
budget_outputs clk $budget [get_ports {sts_rp_drop sts_rp_len}]

# Decoded output
budget_inputs clk $budget [get_ports dec_ready]
budget_outputs clk $budget [get_ports {dec_valid dec_data[*] dec_last}]

# Reset
# The top synchronizes and pipelines the core reset, so rst_n is timed like data, by recovery and removal.
budget_inputs clk $budget [get_ports rst_n]

# Scan
budget_inputs clk $budget [get_ports {scan_in[*]}]
budget_outputs clk $budget [get_ports {scan_out[*]}]
