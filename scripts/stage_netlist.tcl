# Netlist of one stage's database, without fill and decap cells

source flow/platform.tcl
read_db $::env(STAGE_DATABASE)
write_verilog -remove_cells [concat $DECAP_CELLS $FILL_CELLS] $::env(STAGE_NETLIST)
