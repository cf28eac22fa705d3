# Views, settings and checkpoints shared by the layout stages

source flow/platform.tcl
source flow/$::env(LEVEL).tcl
set BUILD $::env(BUILD)
set_thread_count $::env(THREADS)

if {![info exists BLOCKS]} {
    set BLOCKS {}
}

proc read_views {} {
    global SLOW_LIB_FILES MACROS BLOCKS
    foreach file $SLOW_LIB_FILES {
        read_liberty $file
    }
    foreach macro $MACROS {
        read_liberty [sram_liberty $macro slow]
    }
    foreach block $BLOCKS {
        read_liberty [block_view $block ${block}_slow.lib]
    }
}

proc read_layout_views {} {
    global TECH_LEF SC_LEF MACROS BLOCKS
    read_lef $TECH_LEF
    read_lef $SC_LEF
    foreach macro $MACROS {
        read_lef [sram_lef $macro]
    }
    foreach block $BLOCKS {
        read_lef [block_view $block $block.lef]
    }
}

# Opens the checkpoint of an earlier stage with its constraints and wire values
# The layout times scan_en and test_mode free instead of held by the functional mode's case analysis. The
# shift paths are then timed and repaired with the functional ones, and scan_en's net gets a buffer tree.
proc open_stage {name} {
    global BUILD SDC_FILE SET_RC_TCL DONT_USE_CELLS
    read_views
    read_db $BUILD/$name.odb
    read_sdc $SDC_FILE
    unset_case_analysis [get_ports {scan_en test_mode}]
    source $SET_RC_TCL
    set_dont_use $DONT_USE_CELLS
}

proc save_stage {name} {
    global BUILD
    write_db $BUILD/$name.odb
}
