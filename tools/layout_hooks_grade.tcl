# Hooks of a speed grade's layout session: the layout tool's commands, then the grade's settings for the
# level, which stand over the level's own (GRADE_DIR names the grade's folder)

source tools/layout_hooks.tcl
if {![info exists ::env(GRADE_DIR)]} {
    error "hooks: GRADE_DIR is not set"
}
source [file join $::env(GRADE_DIR) $::env(LEVEL).tcl]
