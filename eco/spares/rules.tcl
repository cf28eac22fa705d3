# The spare-cell rule of release 1.2: count, keep-outs, free rows and the register distance. The placement
# stage and the floorplan check both read it from here.

# Logic instances and register centres, spares and their ties left out
# Logic instances are every instance but fill, decap, tap, tie and antenna cells, and the macros.
proc spare_logic {block} {
    global TIEHI_CELL_AND_PORT TIELO_CELL_AND_PORT SCAN_FLOP SPARE_PREFIX
    set tie_masters [list [lindex $TIEHI_CELL_AND_PORT 0] [lindex $TIELO_CELL_AND_PORT 0]]
    set logic 0
    set registers {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE" || [$master getName] in $tie_masters
                || [string match ${SPARE_PREFIX}_c* [$inst getName]]} {
            continue
        }
        incr logic
        if {[$master getName] eq $SCAN_FLOP} {
            set box [$inst getBBox]
            lappend registers [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    list $logic $registers
}

proc spare_cluster_size {} {
    global SPARE_CLUSTER
    tcl::mathop::+ {*}[lmap {role master count} $SPARE_CLUSTER { set count }]
}

proc spare_cluster_count {logic} {
    global SPARE_SHARE
    expr {round($SPARE_SHARE * $logic / [spare_cluster_size])}
}

# Keep-outs as boxes {xmin ymin xmax ymax}
# Macro and partition halos and the layout's blockages everywhere. At the top also the channels between the
# partitions and the strip between partition 3 and the notch, which carries every wire to the east region.
proc spare_keepouts {block} {
    global CHECK_KEEPOUTS PARTITION_INSTANCES
    set dbu [$block getDbUnitsPerMicron]
    set keepouts {}
    foreach {master halo} $CHECK_KEEPOUTS {
        set margin [expr {round($halo * $dbu)}]
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] eq $master} {
                set box [$inst getBBox]
                lappend keepouts [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
            }
        }
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {[info exists PARTITION_INSTANCES]} {
        source flow/outline_top.tcl
        set partitions [lmap name $PARTITION_INSTANCES { [$block findInst $name] getBBox }]
        foreach west [lrange $partitions 0 end-1] east [lrange $partitions 1 end] {
            lappend keepouts [list [$west xMax] [$west yMin] [$east xMin] [$east yMax]]
        }
        lassign [notch_corner $block] notch_x notch_y
        set last [lindex $partitions end]
        lappend keepouts [list $notch_x [$last yMax] [$last xMax] $notch_y]
    }
    return $keepouts
}

proc cut_interval {pieces x0 x1} {
    set kept {}
    foreach piece $pieces {
        lassign $piece a b
        if {$x1 <= $a || $x0 >= $b} {
            lappend kept $piece
            continue
        }
        if {$x0 > $a} {
            lappend kept [list $a $x0]
        }
        if {$x1 < $b} {
            lappend kept [list $x1 $b]
        }
    }
    return $kept
}

# Rows split into the stretches that no keep-out covers, as a dict of y to {orient site x0 x1} lists, and the
# area of those stretches in um2
proc spare_rows {block keepouts} {
    set dbu [$block getDbUnitsPerMicron]
    set stretches {}
    set area 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set pieces [list [list [$box xMin] [$box xMax]]]
        foreach keepout $keepouts {
            lassign $keepout kx0 ky0 kx1 ky1
            if {$ky1 > [$box yMin] && $ky0 < [$box yMax]} {
                set pieces [cut_interval $pieces $kx0 $kx1]
            }
        }
        foreach piece $pieces {
            lassign $piece x0 x1
            dict lappend stretches [$box yMin] [list [$row getOrient] [[$row getSite] getWidth] $x0 $x1]
            set area [expr {$area + double($x1 - $x0) / $dbu * [$box dy] / $dbu}]
        }
    }
    list $stretches $area
}

# Register distance: the side of the square that each cluster would cover if the clusters were spread evenly
# over the free rows, which is the Manhattan distance from such a square's centre to its corners
proc spare_reach {area clusters} {
    expr {sqrt($area / $clusters)}
}
