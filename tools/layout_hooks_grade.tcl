# Hooks of a speed grade's layout session: the layout tool's commands, then the grade's settings for the
# level, which stand over the level's own (GRADE_DIR names the grade's folder)

source tools/layout_hooks.tcl
if {![info exists ::env(GRADE_DIR)]} {
    error "hooks: GRADE_DIR is not set"
}
source [file join $::env(GRADE_DIR) $::env(LEVEL).tcl]

# repair setup to margin on the extracted wires of the routed database, hold to its own margin, routing late
# long nets again on faster layers, and route the touched nets again
proc repair_routed_setup {setup_margin hold_margin extraction_rules} {
    repair_routed_timing -rounds 3 -setup_margin $setup_margin -hold_margin $hold_margin -skip_design \
        -extract_args [list -ext_model_file $extraction_rules]
}
