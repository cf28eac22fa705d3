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

# Room round the trunk buffers
# The tree's buffers and inverters bunch where many gated branches start, as at the profile store's twelve
# clock gates, and the via stacks of their trunk pins then stand nearer than the trunk's spacing to each other.
# The router drops such stacks and joins the pins on Metal2 or Metal3, below the trunk rule (partition nets
# _00277_ and clknet_0__00279_ in the first 2.0 builds). Every cell that drives a trunk net, or is driven by one,
# gets TRUNK_CELL_PADDING sites of room on each side before legalization (a setting of the level), and a buffer
# that stands within the join distance of its driver moves TRUNK_PIN_CLEARANCE to the side, so that the router
# reaches each stack on the trunk layers.
set TRUNK_PIN_CLEARANCE 8.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set join [expr {round($TRUNK_JOIN_DISTANCE * $dbu)}]
set step [expr {round($TRUNK_PIN_CLEARANCE * $dbu)}]
set moved 0
set padded {}
lassign [clock_nets] trunk leaf
foreach net $trunk {
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![[$inst getMaster] isBlock]} {
            dict set padded [$inst getName] 1
        }
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } else {
            lappend loads $iterm
        }
    }
    if {$driver eq ""} {
        continue
    }
    set driver_box [$driver getBBox]
    foreach load $loads {
        set inst [$load getInst]
        if {![string match sg13g2_buf* [[$inst getMaster] getName]] || [$inst isFixed]} {
            continue
        }
        set load_box [$load getBBox]
        set dx [expr {abs([$load_box xCenter] - [$driver_box xCenter])}]
        set dy [expr {abs([$load_box yCenter] - [$driver_box yCenter])}]
        if {$dx > $join || $dy > $join} {
            continue
        }
        lassign [$inst getLocation] x y
        set x [expr {[$load_box xCenter] >= [$driver_box xCenter] ? $x + $step : $x - $step}]
        $inst setLocation $x $y
        puts "clock: [$inst getName] moved from beside [[$driver getInst] getName] on [$net getName]"
        incr moved
    }
}
if {$TRUNK_CELL_PADDING > 0} {
    set names [lmap name [dict keys $padded] { string map {[ \\[ ] \\]} $name }]
    set_placement_padding -instances [get_cells $names] -left $TRUNK_CELL_PADDING -right $TRUNK_CELL_PADDING
} else {
    set padded {}
}
detailed_placement
check_placement
puts "clock: [dict size $padded] trunk cells padded, $moved trunk buffers moved from beside their drivers"
save_stage cts
