# Spare cells of release 1.2, first stage: clusters placed and tied on a released routed level
#
# The clusters' centres are found by k-medians over the level's registers, so that the spares stand where
# registers are dense. Each cluster's cells then take free stretches of rows near its centre, where only
# decap or nothing stands, with every released cell locked. Every input is tied through tie cells of the
# cluster, and spares, ties and their nets are marked do-not-touch. The incremental global route gives the
# tie nets their routes, and the next stage routes them in detail.

source flow/common.tcl
set ::clock_tree_built 1
source eco/spares/settings.tcl

read_db $::env(SPARE_START)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $BUILD/reports
set report [open $BUILD/reports/spares_place.txt w]

proc note {text} {
    global report
    puts $text
    puts $report $text
}

proc microns {value} {
    global dbu
    expr {double($value) / $dbu}
}

# Routing settings of 1.0's global route
source eco/spares/feeds.tcl
spare_global_route_settings
global_route -start_incremental

# Released cells and their places
set released {}
foreach inst [$block getInsts] {
    dict set released [$inst getName] [list [$inst getLocation] [$inst getOrient] [$inst getMaster]]
}

# Count and rule
source eco/spares/rules.tcl
lassign [spare_logic $block] logic registers
set cluster_size [spare_cluster_size]
set cluster_count [spare_cluster_count $logic]
note "count: $logic logic instances, $cluster_count clusters of $cluster_size spares,\
    [expr {$cluster_count * $cluster_size}] spares, [llength $registers] registers"
set keepouts [spare_keepouts $block]
lassign [spare_rows $block $keepouts] row_stretches row_area
set reach [spare_reach $row_area $cluster_count]
note [format "rows: %.0f um2 outside %d keep-outs, %.0f um2 a cluster, register distance at most %.1f um" \
    $row_area [llength $keepouts] [expr {$row_area / $cluster_count}] $reach]

# Occupied stretches
# Every placed cell but decap and fill, binned by row and by BIN_WIDTH of x
set BIN_WIDTH [expr {50 * $dbu}]
set occupied {}
proc occupy {name x0 x1 y} {
    global occupied BIN_WIDTH
    dict lappend occupied "$y,[expr {$x0 / $BIN_WIDTH}]" [list $x0 $x1 $name]
}
set spacers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$master getType] eq "CORE_SPACER"} {
        dict lappend spacers "[$box yMin],[expr {[$box xMin] / $BIN_WIDTH}]" [list [$box xMin] [$box xMax] [$inst getName]]
    } else {
        occupy [$inst getName] [$box xMin] [$box xMax] [$box yMin]
    }
}

# Free stretch nearest to x y for a cell of width w: {cost y x orient}, or {} within the search distance
proc stretch {x y w search} {
    global row_stretches occupied BIN_WIDTH
    set best {}
    dict for {row_y pieces} $row_stretches {
        set dy [expr {abs($row_y - $y)}]
        if {$dy > $search || ([llength $best] && $dy >= [lindex $best 0])} {
            continue
        }
        set wx0 [expr {$x - $search}]
        set wx1 [expr {$x + $search}]
        set items {}
        for {set bin [expr {$wx0 / $BIN_WIDTH - 1}]} {$bin <= $wx1 / $BIN_WIDTH} {incr bin} {
            if {[dict exists $occupied "$row_y,$bin"]} {
                lappend items {*}[dict get $occupied "$row_y,$bin"]
            }
        }
        set items [lsort -integer -index 0 $items]
        foreach piece $pieces {
            lassign $piece orient site px0 px1
            if {$px1 < $wx0 || $px0 > $wx1} {
                continue
            }
            set run_start $px0
            foreach item [concat $items [list [list $px1 $px1 {}]]] {
                lassign $item x0 x1
                if {$x1 <= $run_start && $x0 < $px1} {
                    continue
                }
                set run_end [expr {min($x0, $px1)}]
                if {$run_end - $run_start >= $w} {
                    set place [expr {min(max($x - $w / 2, $run_start), $run_end - $w)}]
                    set place [expr {$px0 + int(ceil(double($place - $px0) / $site)) * $site}]
                    if {$place + $w <= $run_end} {
                        set cost [expr {$dy + abs($place + $w / 2 - $x)}]
                        if {![llength $best] || $cost < [lindex $best 0]} {
                            set best [list $cost $row_y $place $orient]
                        }
                    }
                }
                set run_start [expr {max($run_start, $x1)}]
                if {$run_start >= $px1} {
                    break
                }
            }
        }
    }
    return $best
}

# Cell placed at the free stretch nearest to x y, with the decap and fill under it taken out
set decaps_removed 0
proc place_cell {inst x y} {
    global spacers BIN_WIDTH block decaps_removed SPARE_PLACE_SEARCH
    global dbu
    set w [[$inst getMaster] getWidth]
    set found {}
    for {set search $SPARE_PLACE_SEARCH} {![llength $found] && $search <= 8 * $SPARE_PLACE_SEARCH} {set search [expr {2 * $search}]} {
        set found [stretch $x $y $w [expr {round($search * $dbu)}]]
    }
    if {![llength $found]} {
        error "spares: no free stretch for [$inst getName] within [expr {8 * $SPARE_PLACE_SEARCH}] um"
    }
    lassign $found cost row_y place orient
    for {set bin [expr {$place / $BIN_WIDTH - 1}]} {$bin <= ($place + $w) / $BIN_WIDTH} {incr bin} {
        set key "$row_y,$bin"
        if {![dict exists $spacers $key]} {
            continue
        }
        set kept {}
        foreach item [dict get $spacers $key] {
            lassign $item x0 x1 name
            if {$x1 > $place && $x0 < $place + $w} {
                odb::dbInst_destroy [$block findInst $name]
                incr decaps_removed
            } else {
                lappend kept $item
            }
        }
        dict set spacers $key $kept
    }
    $inst setOrient $orient
    $inst setLocation $place $row_y
    $inst setPlacementStatus PLACED
    occupy [$inst getName] $place [expr {$place + $w}] $row_y
}

# Cluster centres
# K-medians in the Manhattan metric, each register counting once: each register goes to its nearest centre,
# and each centre moves to the median of its registers. The first centre is the register nearest the median
# of all, and each next one the register farthest from the centres so far, so the start covers the outliers
# and the result repeats.
proc nearest {point centres} {
    lassign $point x y
    set best 0
    set best_distance inf
    set index 0
    foreach centre $centres {
        lassign $centre cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    list $best $best_distance
}

proc median {values} {
    set values [lsort -integer $values]
    lindex $values [expr {[llength $values] / 2}]
}

set xs [lmap point $registers { lindex $point 0 }]
set ys [lmap point $registers { lindex $point 1 }]
set centres [list [lindex [lsort -integer -index 1 [lmap point $registers {
    list $point [expr {abs([lindex $point 0] - [median $xs]) + abs([lindex $point 1] - [median $ys])}]
}]] 0 0]]
set distances [lmap point $registers { lindex [nearest $point $centres] 1 }]
while {[llength $centres] < $cluster_count} {
    set far 0
    for {set i 1} {$i < [llength $distances]} {incr i} {
        if {[lindex $distances $i] > [lindex $distances $far]} {
            set far $i
        }
    }
    lassign [lindex $registers $far] fx fy
    lappend centres [list $fx $fy]
    set distances [lmap old $distances point $registers {
        expr {min($old, abs([lindex $point 0] - $fx) + abs([lindex $point 1] - $fy))}
    }]
}
for {set round 0} {$round < $SPARE_KMEANS_ROUNDS} {incr round} {
    set members [lrepeat [llength $centres] {}]
    foreach point $registers {
        set index [lindex [nearest $point $centres] 0]
        lset members $index [concat [lindex $members $index] [list $point]]
    }
    set moved 0
    set next {}
    foreach centre $centres group $members {
        if {![llength $group]} {
            lappend next $centre
            continue
        }
        set new [list [median [lmap point $group { lindex $point 0 }]] [median [lmap point $group { lindex $point 1 }]]]
        if {$new ne $centre} {
            incr moved
        }
        lappend next $new
    }
    set centres $next
    if {!$moved} {
        break
    }
}
note "centres: $round rounds of k-medians"

# Clusters
# Centres are numbered in bands of 200 um from south to north, and from west to east in a band. Each
# cluster's logic cells are placed from the widest down, then its tie cells beside the pins they drive, at
# most TIE_MAX_FANOUT pins a tie. A centre in a keep-out or a full region moves to the place that its widest
# cell finds, searched in doubling distances, and the other cells gather round that.
proc by_band {a b} {
    global dbu
    set band_a [expr {[lindex $a 1] / (200 * $dbu)}]
    set band_b [expr {[lindex $b 1] / (200 * $dbu)}]
    expr {$band_a != $band_b ? $band_a - $band_b : [lindex $a 0] - [lindex $b 0]}
}
set centres [lsort -command by_band $centres]

set lo_master [$db findMaster [lindex $TIELO_CELL_AND_PORT 0]]
set hi_master [$db findMaster [lindex $TIEHI_CELL_AND_PORT 0]]
set spare_cells {}
set tie_cells {}
set wanted {}
set tie_nets {}
set cluster_index 0
foreach centre $centres {
    lassign $centre cx cy
    set cluster [format "%s_c%02d" $SPARE_PREFIX $cluster_index]
    dict set wanted $cluster $centre
    set cells {}
    foreach {role master_name count} $SPARE_CLUSTER {
        set master [$db findMaster $master_name]
        for {set i 0} {$i < $count} {incr i} {
            lappend cells [odb::dbInst_create $block $master ${cluster}_$role$i]
        }
    }
    set cells [lsort -command {apply {{a b} {
        expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}
    }}} $cells]
    foreach cell $cells {
        place_cell $cell $cx $cy
        lappend spare_cells $cell
        if {$cell eq [lindex $cells 0]} {
            set box [$cell getBBox]
            set cx [expr {([$box xMin] + [$box xMax]) / 2}]
            set cy [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }

    # ties, each for up to TIE_MAX_FANOUT pins in order of place
    set pins {lo {} hi {}}
    foreach cell $cells {
        lassign [$cell getLocation] x y
        foreach iterm [$cell getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set kind [expr {[[$iterm getMTerm] getName] in $SPARE_TIE_HIGH_PINS ? "hi" : "lo"}]
            dict lappend pins $kind [list $x $y $iterm]
        }
    }
    foreach kind {lo hi} {
        set group_pins [lsort -integer -index 0 [lsort -integer -index 1 [dict get $pins $kind]]]
        set master [expr {$kind eq "lo" ? $lo_master : $hi_master}]
        set port [lindex [expr {$kind eq "lo" ? $TIELO_CELL_AND_PORT : $TIEHI_CELL_AND_PORT}] 1]
        for {set first 0; set i 0} {$first < [llength $group_pins]} {incr first $TIE_MAX_FANOUT; incr i} {
            set group [lrange $group_pins $first [expr {$first + $TIE_MAX_FANOUT - 1}]]
            set tie [odb::dbInst_create $block $master ${cluster}_tie$kind$i]
            set net [odb::dbNet_create $block ${cluster}_$kind$i]
            [$tie findITerm $port] connect $net
            foreach pin $group {
                [lindex $pin 2] connect $net
            }
            set gx [expr {[tcl::mathop::+ {*}[lmap pin $group { lindex $pin 0 }]] / [llength $group]}]
            set gy [expr {[tcl::mathop::+ {*}[lmap pin $group { lindex $pin 1 }]] / [llength $group]}]
            place_cell $tie $gx $gy
            lappend tie_cells $tie
            lappend tie_nets $net
        }
    }
    incr cluster_index
}

# Held
foreach inst [concat $spare_cells $tie_cells] {
    $inst setDoNotTouch 1
}
foreach net $tie_nets {
    $net setDoNotTouch 1
}

# Legal places
# Detailed placement only checks the new cells while every released cell is locked, and must move none.
# Decap then fills the gaps that are left.
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $released [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set before [lmap inst [concat $spare_cells $tie_cells] { $inst getLocation }]
detailed_placement -max_displacement {10 2}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
set shifted [llength [lmap inst [concat $spare_cells $tie_cells] place $before {
    if {[$inst getLocation] eq $place} continue
    set inst
}]]
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $released $name] && [lindex [dict get $released $name] 0] ne [$inst getLocation]} {
        incr moved
        note "placement: released cell $name moved"
    }
}
if {$moved} {
    error "spares: $moved released cells moved"
}
filler_placement -prefix SPARE_DECAP_ $DECAP_CELLS
global_connect
check_placement

# Cluster report
# Centre of each cluster as the mean of its cells' centres, and the farthest register from its nearest centre
set placed_centres {}
set by_cluster {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [concat $spare_cells $tie_cells]] {
    regexp "^(${SPARE_PREFIX}_c\\d+)_" [$inst getName] -> cluster
    set box [$inst getBBox]
    dict lappend by_cluster $cluster [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
dict for {cluster points} $by_cluster {
    set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
    lappend placed_centres [list $x $y]
}
set farthest 0
set served [lrepeat [llength $placed_centres] 0]
foreach point $registers {
    lassign [nearest $point $placed_centres] index distance
    lset served $index [expr {[lindex $served $index] + 1}]
    set farthest [expr {max($farthest, $distance)}]
}
foreach cluster [dict keys $by_cluster] centre $placed_centres count $served {
    lassign $centre x y
    lassign [dict get $wanted $cluster] wx wy
    note [format "cluster %s: %d cells, centre (%.1f %.1f), %.1f um from its k-medians centre, nearest to %d registers" \
        $cluster [llength [dict get $by_cluster $cluster]] [microns $x] [microns $y] \
        [microns [expr {abs($x - $wx) + abs($y - $wy)}]] $count]
}
note [format "placement: %d spares and %d ties in %d clusters, %d decap and fill cells taken out, %d cells shifted by\
    legalization, farthest register %.1f um from a cluster (at most %.1f)" [llength $spare_cells] [llength $tie_cells] \
    $cluster_count $decaps_removed $shifted [microns $farthest] $reach]

# Routes of the tie nets
global_route -end_incremental
note "routes: [llength $tie_nets] tie nets"
close $report
write_db $BUILD/spares_place.odb
