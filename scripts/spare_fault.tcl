# A copy of a routed level with spare clusters taken out, for the floorplan check's fault
#
# Clusters c00, c01 and so on are taken out until the level is one cluster short beyond the count that the rule
# expects of its routed logic and the tolerance that the level's settings give, so the count must fail.

source flow/common.tcl
source eco/spares/settings.tcl
source eco/spares/rules.tcl
read_db $::env(FAULT_INPUT)
set block [ord::get_db_block]

lassign [spare_logic $block] logic registers
set expected [spare_cluster_count $logic]
set tolerance [expr {[info exists SPARE_COUNT_TOLERANCE] ? $SPARE_COUNT_TOLERANCE : 0}]
set clusters [lsort -unique [lmap inst [$block getInsts] {
    expr {[regexp "^(${SPARE_PREFIX}_c\\d+)_" [$inst getName]  match cluster] ? $cluster : [continue]}
}]]
set short [expr {max(1, [llength $clusters] - ($expected - $tolerance - 1))}]
set taken [lrange $clusters 0 [expr {$short - 1}]]

set removed 0
foreach net [$block getNets] {
    if {[regexp "^(${SPARE_PREFIX}_c\\d+)_" [$net getName] match cluster] && $cluster in $taken} {
        $net setDoNotTouch 0
    }
}
foreach inst [$block getInsts] {
    if {[regexp "^(${SPARE_PREFIX}_c\\d+)_" [$inst getName] match cluster] && $cluster in $taken} {
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
        incr removed
    }
}
foreach net [$block getNets] {
    if {[regexp "^(${SPARE_PREFIX}_c\\d+)_" [$net getName] match cluster] && $cluster in $taken} {
        odb::dbNet_destroy $net
    }
}
puts "fault: $removed cells taken out with [join $taken {, }], leaving [expr {[llength $clusters] - $short}] of\
    [llength $clusters] clusters, $expected expected within $tolerance"
write_db $::env(FAULT_OUTPUT)
