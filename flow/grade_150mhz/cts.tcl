# Clock tree of a level of release 2.0, then its spare flops held
#
# The level's own stage builds the tree and repairs hold. A do-not-touch flop would stop the tree builder, so the
# spare clusters' flops are held only once the tree stands, as their other cells were at placement.

source [expr {$::env(LEVEL) eq "markhor_idm" ? "flow/cts_top.tcl" : "flow/cts.tcl"}]

source eco/spares/settings.tcl
set held 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ${SPARE_PREFIX}_c*_flop* [$inst getName]]} {
        $inst setDoNotTouch 1
        incr held
    }
}
puts "spares: $held spare flops held"
save_stage cts
