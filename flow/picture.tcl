# Picture of a placed level, drawn by OpenROAD from the stage's DEF

source flow/platform.tcl
source flow/$::env(LEVEL).tcl
read_lef $TECH_LEF
read_lef $SC_LEF
foreach macro $MACROS {
    read_lef [sram_lef $macro]
}
if {[info exists BLOCKS]} {
    foreach block $BLOCKS {
        read_lef [block_view $block $block.lef]
    }
}
read_def $::env(BUILD)/detail_place.def

# The supply straps cover the whole block, so they are left out to show the cells.
save_image -width 1200 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(BUILD)/placed.png
