# Synthesis of one module alone, with the settings of the levels' synthesis

set_thread_count $::env(THREADS)
source flow/platform.tcl

# Views
read_liberty {*}$SLOW_LIB_FILES
read_lef -tech $TECH_LEF
read_lef $SC_LEF
set_dont_use $DONT_USE_CELLS
set_tie_cells -high $TIEHI_CELL_AND_PORT -low $TIELO_CELL_AND_PORT
unset_dont_use $CLOCK_GATE_CELL

# Sources
read_rtl -top $::env(DESIGN) {*}$::env(RTL_FILES)

# Registers
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_sdc -read_dir /opt/signoff -read_dir constraints $::env(MODULE_SDC)

synthesize -stages $::env(STAGES)
report_results
report_cell_usage > $::env(REPORTS)/synth_cells.txt
report_checks -path_count 5 > $::env(REPORTS)/synth_paths.txt
write_register_record $::env(REPORTS)/synth_registers.tsv
write_netlist $::env(NETLIST)
