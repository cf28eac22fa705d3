# Reference and job of the equivalence check of one module alone; make passes the run folder and sources

source flow/platform.tcl
set run $::env(EQUIV_RUN)

# Reference
read_liberty {*}$SLOW_LIB_FILES
read_rtl -top $::env(DESIGN) {*}$::env(RTL_FILES)
write_reference -findings $run/in/findings.txt $run/in/reference.v

# Job
# The job of the levels, with this module's clock and reset and no constants
proc quoted_list {words} {
    join [lmap word $words { string cat ' $word ' }] {, }
}

set template [open tools/equiv_job.yaml]
set job [open $run/job.yaml w]
puts -nonewline $job [string map [list \
    @TOP@ $::env(DESIGN) \
    @LIBRARIES@ [quoted_list $SLOW_LIB_FILES] \
    @CLOCKS@ [quoted_list $::env(EQUIV_CLOCKS)] \
    @RESETS@ [join [lmap reset $::env(EQUIV_RESETS) { string map {= {: }} $reset }] {, }] \
    @CONSTANTS@ {} \
    @BUDGET@ $::env(EQUIV_BUDGET_S) \
    @THREADS@ $::env(THREADS)] [read $template]]
close $template
close $job
