# A copy of the 1.3 top with the output of a used spare left open, for the floorplan check's spare rule

source flow/common.tcl
read_views
read_db $BUILD/final/$DESIGN_NAME.odb
set block [ord::get_db_block]

set gate [$block findInst spare_c11_nor0]
[$gate findITerm Y] disconnect
write_db $::env(ERASED_FAULT)
