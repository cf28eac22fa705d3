# IHP SG13G2 views shared by every level and stage

set PLATFORM_KIT [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref]
set STDCELL_DIR [file join $PLATFORM_KIT sg13g2_stdcell]
set SRAM_DIR [file join $PLATFORM_KIT sg13g2_sram]

# Technology and cells
set TECH_LEF [file join $STDCELL_DIR lef sg13g2_tech.lef]
set SC_LEF [file join $STDCELL_DIR lef sg13g2_stdcell.lef]
set SLOW_LIB_FILES [list [file join $STDCELL_DIR lib sg13g2_stdcell_slow_1p08V_125C.lib]]
set TYP_LIB_FILES [list [file join $STDCELL_DIR lib sg13g2_stdcell_typ_1p20V_25C.lib]]
set FAST_LIB_FILES [list [file join $STDCELL_DIR lib sg13g2_stdcell_fast_1p32V_m40C.lib]]
set PLACE_SITE CoreSite

# SRAM views, by macro name
proc sram_liberty {macro corner} {
    global SRAM_DIR
    set suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
    return [file join $SRAM_DIR lib ${macro}_${suffix}.lib]
}

proc sram_lef {macro} {
    global SRAM_DIR
    return [file join $SRAM_DIR lef $macro.lef]
}

# Views of a hardened block, which its own level writes beside this one's build
proc block_view {block file} {
    return [file join [file dirname $::env(BUILD)] $block views $file]
}

# Cells kept out of the netlist
# Every flop is swapped for sg13g2_sdfrbpq_1 after the floorplan, so only its plain twin may be used. Every
# clock gate is the wrapper's sg13g2_slgcp_1, which nothing infers, and latches and the signal holder serve
# no logic.
set DONT_USE_CELLS {
    sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_2
    sg13g2_sdfbbp_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_2
    sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
    sg13g2_lgcp_1 sg13g2_sighold
}
set SCAN_FLOP sg13g2_sdfrbpq_1
set CLOCK_GATE_CELL sg13g2_slgcp_1
set ANTENNA_CELL sg13g2_antennanp
set TIEHI_CELL_AND_PORT {sg13g2_tiehi L_HI}
set TIELO_CELL_AND_PORT {sg13g2_tielo L_LO}

# Fill
# Decap cells go in before detailed routing, with the two smallest fill cells for the gaps that they can't
# take, because decap cells placed beside routed wires break the kit's rule M1.b. Fill after routing uses
# plain fill cells alone.
set DECAP_CELLS {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
set FILL_CELLS {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Via stacks at clock trunk pins
# Each of these vias has a landing of minimum area on its upper layer, so a stack needs no patch. The first
# is tried in both turns of its Metal1 enclosure. The landing on Metal4 is square: with the long one the router
# moved some stacks aside and joined them to their Metal4 on Metal3. Stacks whose long Metal3 landings would
# crowd each other take the vias of the second list above Metal2.
set TRUNK_STACK_VIAS {{Via1_XY_s Via1_YY_s} Via2_YX_s Via3_s}
set TRUNK_CROWDED_VIAS {Via2_s Via3_s}

# Length of the trunk-wide wire that leads from each clock port into the die, in microns
set TRUNK_PORT_STUB 2.0

# Stacks of one net at most this many microns apart in x and in y are joined on the trunk layers, and joins
# on Metal5 take this via
set TRUNK_JOIN_DISTANCE 4.0
set TRUNK_JOIN_VIA Via4_s

# Rounds in which trunk nets that the router narrowed are routed again
set TRUNK_REROUTE_ROUNDS 3

# Wire values
# The kit's flow holds the fitted resistance and capacitance of each layer; it is read where it lies.
set SET_RC_TCL [file join $::env(FLOW_HOME) platforms ihp-sg13g2 setRC.tcl]
set RCX_RULES [file join $::env(FLOW_HOME) platforms ihp-sg13g2 rcx_patterns.rules]
