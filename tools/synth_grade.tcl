# Synthesis of one level of a speed grade: the level's settings, then the grade's over them (GRADE_DIR names
# the grade's folder); make passes the design, its sources and the outputs through the environment

set_thread_count $::env(THREADS)
source flow/platform.tcl
source flow/$::env(DESIGN).tcl
source [file join $::env(GRADE_DIR) $::env(DESIGN).tcl]

# Views
# The standard cells come first, since the first library sets the units.
read_liberty {*}$SLOW_LIB_FILES
foreach macro $MACROS {
    read_liberty [sram_liberty $macro slow]
}
if {[info exists BLOCKS]} {
    foreach block $BLOCKS {
        read_liberty [block_view $block ${block}_slow.lib]
    }
}
read_lef -tech $TECH_LEF
read_lef $SC_LEF
foreach macro $MACROS {
    read_lef [sram_lef $macro]
}
set_dont_use $DONT_USE_CELLS
set_tie_cells -high $TIEHI_CELL_AND_PORT -low $TIELO_CELL_AND_PORT

# The library bars its scan clock gate, which the RTL's wrapper places on purpose.
unset_dont_use $CLOCK_GATE_CELL

# Sources
# A level's hardened blocks stay instances of their own, timed by the views of their layout.
read_rtl -top $::env(DESIGN) {*}$::env(RTL_FILES)
if {[info exists BLOCKS]} {
    foreach block $BLOCKS {
        read_rtl -blackbox $block
    }
}

# Registers
# Registers keep their names and polarity, so that the sign-off's RTL check and the equivalence checker can
# pair them. Constant and equal registers stay too, since that check can't follow registers that are merged.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_sdc -read_dir /opt/signoff $SDC_FILE

# The grade sets the synthesis effort.
synthesize -effort $SYNTH_EFFORT -stages $::env(STAGES)
report_results
report_cell_usage > $::env(REPORTS)/synth_cells.txt
report_estimate > $::env(REPORTS)/synth_estimate.txt
report_checks -path_count 20 > $::env(REPORTS)/synth_paths.txt
write_register_record $::env(REPORTS)/synth_registers.tsv
write_netlist $::env(NETLIST)
