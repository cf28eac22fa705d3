# Netlist of the stitched placement, whole and in a functional copy

source flow/common.tcl
read_db $BUILD/scan_stitch.odb

file mkdir $BUILD/netlist
write_verilog $BUILD/netlist/$DESIGN_NAME.v

# Functional copy
# The RTL ties the scan outputs low while the chains drive them here, so the copy that is compared with the
# RTL goes without these ports. Their nets stay, since the last flop of each chain also feeds logic.
set block [ord::get_db_block]
foreach port [$block getBTerms] {
    if {[string first "$SCAN_OUT_PORT\[" [$port getName]] == 0} {
        odb::dbBTerm_destroy $port
    }
}
write_verilog $BUILD/netlist/${DESIGN_NAME}_functional.v
