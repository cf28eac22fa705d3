# Reference and job of the equivalence check of one level; make passes the run folder and sources

source flow/platform.tcl
source flow/$::env(DESIGN).tcl
set run $::env(EQUIV_RUN)

# Views
# The standard cells come first, since the first library sets the units. Cells that the RTL places, such as
# the clock gate and the SRAMs, are then read as cells, and the SRAMs are compared at their pins.
set libraries [concat $SLOW_LIB_FILES [lmap macro $MACROS { sram_liberty $macro slow }]]
read_liberty {*}$libraries

# Reference
# The RTL ties the scan outputs low, and the chains drive them in the layout, so both sides go without them.
read_rtl -top $::env(DESIGN) {*}$::env(RTL_FILES)
remove_ports $SCAN_OUT_PORT
write_reference -findings $run/in/findings.txt $run/in/reference.v

# Job
# A job without clocks or resets would compare the registers unclocked or from any start, so an empty list
# stops the run.
if {[llength $::env(EQUIV_CLOCKS)] == 0 || [llength $::env(EQUIV_RESETS)] == 0} {
    error "equivalence: the design file lists no clock or no reset"
}

proc quoted_list {words} {
    join [lmap word $words { string cat ' $word ' }] {, }
}

set template [open tools/equiv_job.yaml]
set job [open $run/job.yaml w]
puts -nonewline $job [string map [list \
    @TOP@ $::env(DESIGN) \
    @LIBRARIES@ [quoted_list $libraries] \
    @CLOCKS@ [quoted_list $::env(EQUIV_CLOCKS)] \
    @RESETS@ [join [lmap reset $::env(EQUIV_RESETS) { string map {= {: }} $reset }] {, }] \
    @CONSTANTS@ $::env(EQUIV_CONSTANTS) \
    @BUDGET@ $::env(EQUIV_BUDGET_S) \
    @THREADS@ $::env(THREADS)] [read $template]]
close $template
close $job
