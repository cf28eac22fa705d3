# Wire values of the grade: the kit flow's fitted layer values, with the technology LEF's cut resistances
#
# The fitted values give every cut a tenth of its resistance in the technology LEF (2 ohm for Via1 to Via4,
# 20 in the LEF). The sign-off extraction takes the LEF's, and on the partition's clock trunks, whose via stacks
# and layer changes put dozens of cuts on a net, the difference was 0.76 against 2.7 kohm on clknet_leaf_2_clk
# and 0.15 against 0.39 ns of flop skew at the slow corner. Estimates, repair and the flow's extraction
# therefore take the LEF's values too.

source [file join $::env(FLOW_HOME) platforms ihp-sg13g2 setRC.tcl]

# Cut layers and their resistance, line by line from the technology LEF (the file is sourced inside procs too)
set stream [open $::TECH_LEF]
set cut_ohms {}
set name ""
set is_cut 0
foreach line [split [read $stream] \n] {
    if {[regexp {^LAYER (\w+)} $line -> name]} {
        set is_cut 0
    } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
        set is_cut 1
    } elseif {$is_cut && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
        dict set cut_ohms $name $ohms
    }
}
close $stream

set cuts 0
dict for {name ohms} $cut_ohms {
    set layer [[ord::get_db_tech] findLayer $name]
    if {$layer eq "NULL"} {
        continue
    }
    set_layer_rc -via $name -resistance [expr {$ohms / 1000.0}]
    $layer setResistance $ohms
    incr cuts
}
if {$cuts < 6} {
    error "wire values: $cuts cut layers with a resistance in $::TECH_LEF"
}
