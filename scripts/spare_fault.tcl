# A copy of a routed level with its first two spare clusters taken out, for the floorplan check's fault

source flow/common.tcl
source eco/spares/settings.tcl
read_db $::env(FAULT_INPUT)
set block [ord::get_db_block]
set removed 0
foreach net [$block getNets] {
    if {[regexp "^${SPARE_PREFIX}_c0\[01\]_" [$net getName]]} {
        $net setDoNotTouch 0
    }
}
foreach inst [$block getInsts] {
    if {[regexp "^${SPARE_PREFIX}_c0\[01\]_" [$inst getName]]} {
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
        incr removed
    }
}
foreach net [$block getNets] {
    if {[regexp "^${SPARE_PREFIX}_c0\[01\]_" [$net getName]]} {
        odb::dbNet_destroy $net
    }
}
puts "fault: $removed cells of clusters c00 and c01 taken out"
write_db $::env(FAULT_OUTPUT)
