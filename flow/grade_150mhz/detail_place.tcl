# Detailed placement of a level of release 2.0, then its spare clusters
#
# The level's own stage places, repairs and reports first. The spare clusters then follow the rule of release
# 1.2 (its settings and rules): cluster centres by k-medians over the registers, twelve spares a cluster, every
# input tied by tie cells of the cluster (flop resets high, the rest low), spares, ties and tie nets held from
# repair. Flops stay free of do-not-touch, so that the tree builder reads them. Detailed placement then makes
# the clusters legal, and the stage is saved again.

source flow/detail_place.tcl
source eco/spares/settings.tcl
source eco/spares/rules.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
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

# Count
lassign [spare_logic $block] logic registers
set cluster_size [spare_cluster_size]
set expected_logic [expr {round($logic * $SPARE_LOGIC_GROWTH)}]
set cluster_count [spare_cluster_count $expected_logic]
set keepouts [spare_keepouts $block]
set row_area [lindex [spare_rows $block $keepouts] 1]
set reach [spare_reach $row_area $cluster_count]
note [format "count: %d logic instances placed, %d expected routed (growth %.3f), %d clusters of %d spares,\
    %d registers, register distance at most %.1f um" $logic $expected_logic $SPARE_LOGIC_GROWTH $cluster_count \
    $cluster_size [llength $registers] $reach]

# A centre counts as in a keep-out within the clearance of it, since its cells spread round it: 18 um east and
# west, where a cluster's three runs of cells reach about 15 um, and 8 um north and south, two rows.
set CENTRE_CLEARANCE [list [expr {18 * $dbu}] [expr {8 * $dbu}]]
proc in_keepout {x y} {
    global keepouts CENTRE_CLEARANCE
    lassign $CENTRE_CLEARANCE mx my
    foreach keepout $keepouts {
        lassign $keepout x0 y0 x1 y1
        if {$x >= $x0 - $mx && $x <= $x1 + $mx && $y >= $y0 - $my && $y <= $y1 + $my} {
            return 1
        }
    }
    return 0
}

# Cluster centres
# K-medians in the Manhattan metric over the registers. The start is the register nearest the medians of all,
# then each time the register farthest from the centres so far, so that the result repeats.
proc nearest_centre {x y centres} {
    set best 0
    set best_distance inf
    set index 0
    foreach centre $centres {
        set distance [expr {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y)}]
        if {$distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    list $best $best_distance
}

proc middle {values} {
    lindex [lsort -integer $values] [expr {[llength $values] / 2}]
}

set mx [middle [lmap point $registers { lindex $point 0 }]]
set my [middle [lmap point $registers { lindex $point 1 }]]
set first [lindex [lsort -integer -index 1 [lmap point $registers {
    list $point [expr {abs([lindex $point 0] - $mx) + abs([lindex $point 1] - $my)}]
}]] 0 0]
set centres [list $first]
set distances [lmap point $registers { lindex [nearest_centre {*}$point $centres] 1 }]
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
for {set round 1} {$round <= $SPARE_KMEANS_ROUNDS} {incr round} {
    set members [lrepeat [llength $centres] {}]
    foreach point $registers {
        set index [lindex [nearest_centre {*}$point $centres] 0]
        lset members $index [concat [lindex $members $index] [list $point]]
    }
    set next [lmap centre $centres group $members {
        expr {[llength $group] ? [list [middle [lmap p $group { lindex $p 0 }]] [middle [lmap p $group { lindex $p 1 }]]] : $centre}
    }]
    if {$next eq $centres} {
        break
    }
    set centres $next
}
note "centres: $round rounds of k-medians"

# A centre in a keep-out moves out of it across the nearest edge, clear of every keep-out and inside the core,
# so that registers in or beside a keep-out (the top's strip) keep a cluster near them. Failing that, it moves
# to the nearest register clear of every keep-out.
set core [$block getCoreArea]
proc moved_out {x y} {
    global keepouts CENTRE_CLEARANCE core
    lassign $CENTRE_CLEARANCE mx my
    set best {}
    foreach keepout $keepouts {
        lassign $keepout x0 y0 x1 y1
        if {$x < $x0 - $mx || $x > $x1 + $mx || $y < $y0 - $my || $y > $y1 + $my} {
            continue
        }
        foreach point [list [list [expr {$x0 - $mx - 1}] $y] [list [expr {$x1 + $mx + 1}] $y] \
                           [list $x [expr {$y0 - $my - 1}]] [list $x [expr {$y1 + $my + 1}]]] {
            lassign $point px py
            if {$px < [$core xMin] || $px > [$core xMax] || $py < [$core yMin] || $py > [$core yMax]
                    || [in_keepout $px $py]} {
                continue
            }
            set distance [expr {abs($px - $x) + abs($py - $y)}]
            if {![llength $best] || $distance < [lindex $best 0]} {
                set best [list $distance $px $py]
            }
        }
    }
    lrange $best 1 2
}
set free_registers [lmap point $registers { expr {[in_keepout {*}$point] ? [continue] : $point} }]
set centres [lmap centre $centres {
    if {[in_keepout {*}$centre]} {
        set out [moved_out {*}$centre]
        if {[llength $out]} {
            set out
        } else {
            lassign [nearest_centre {*}$centre $free_registers] index
            lindex $free_registers $index
        }
    } else {
        set centre
    }
}]

# K-medians keeps the sum of the distances low, not the largest. Where a register is farther from every centre
# than 5 um inside the reach, the centre nearest to it moves towards it, to 20 um inside the reach, and this
# repeats for the farthest register left until every one is within 10 um inside the reach, for at most 40
# moves. Registers and clusters still move a little in legalization and repair, and in 2.2's first build one
# register of the partition stood 204.8 um from every cluster (reach 187.6 um) and one of the top 396.7 um
# (reach 395.5 um). Centres that already meet the rule so are not moved.
set reach_dbu [expr {$reach * $dbu}]
set limit [expr {$reach_dbu - 5 * $dbu}]
for {set move 0} {$move < 40} {incr move} {
    set far_point {}
    set far_distance 0
    set far_centre 0
    foreach point $registers {
        lassign [nearest_centre {*}$point $centres] index distance
        if {$distance > $far_distance} {
            set far_point $point
            set far_distance $distance
            set far_centre $index
        }
    }
    if {$far_distance <= $limit} {
        break
    }
    set limit [expr {$reach_dbu - 10 * $dbu}]
    lassign [lindex $centres $far_centre] cx cy
    lassign $far_point rx ry
    set step [expr {($far_distance - ($reach_dbu - 20 * $dbu)) / double($far_distance)}]
    set cx [expr {$cx + round(($rx - $cx) * $step)}]
    set cy [expr {$cy + round(($ry - $cy) * $step)}]
    if {[in_keepout $cx $cy]} {
        set out [moved_out $cx $cy]
        if {[llength $out]} {
            lassign $out cx cy
        }
    }
    lset centres $far_centre [list $cx $cy]
    note [format "reach: centre %d moved to (%.1f %.1f), for a register %.1f um away" $far_centre \
        [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}] [expr {$far_distance / double($dbu)}]]
}

# Centres in bands of 200 um from south to north, west to east in a band
set centres [lsort -command {apply {{a b} {
    set band [expr {200 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set da [expr {[lindex $a 1] / $band - [lindex $b 1] / $band}]
    expr {$da != 0 ? $da : [lindex $a 0] - [lindex $b 0]}
}}} $centres]

# Clusters
# Each cluster's cells stand in a short run on the centre's row and the rows above and below it, widest
# first, and the tie cells follow; legalization then gives them their sites.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set lo_master [$db findMaster [lindex $TIELO_CELL_AND_PORT 0]]
set hi_master [$db findMaster [lindex $TIEHI_CELL_AND_PORT 0]]
set new_cells {}
set tie_nets {}
set index 0
foreach centre $centres {
    lassign $centre cx cy
    set cluster [format "%s_c%02d" $SPARE_PREFIX $index]
    set cells {}
    foreach {role master_name count} $SPARE_CLUSTER {
        set master [$db findMaster $master_name]
        for {set i 0} {$i < $count} {incr i} {
            lappend cells [odb::dbInst_create $block $master ${cluster}_$role$i]
        }
    }
    set pins {lo {} hi {}}
    foreach cell $cells {
        foreach iterm [$cell getITerms] {
            if {[$iterm isInputSignal]} {
                dict lappend pins [expr {[[$iterm getMTerm] getName] in $SPARE_TIE_HIGH_PINS ? "hi" : "lo"}] $iterm
            }
        }
    }
    set ties {}
    foreach kind {lo hi} {
        set group_pins [dict get $pins $kind]
        set master [expr {$kind eq "lo" ? $lo_master : $hi_master}]
        set port [lindex [expr {$kind eq "lo" ? $TIELO_CELL_AND_PORT : $TIEHI_CELL_AND_PORT}] 1]
        for {set first 0; set i 0} {$first < [llength $group_pins]} {incr first $TIE_MAX_FANOUT; incr i} {
            set tie [odb::dbInst_create $block $master ${cluster}_tie$kind$i]
            set net [odb::dbNet_create $block ${cluster}_$kind$i]
            [$tie findITerm $port] connect $net
            foreach iterm [lrange $group_pins $first [expr {$first + $TIE_MAX_FANOUT - 1}]] {
                $iterm connect $net
            }
            lappend ties $tie
            lappend tie_nets $net
        }
    }
    set cells [lsort -command {apply {{a b} {
        expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}
    }}} $cells]
    set runs [list 0 0 0]
    set slot 0
    foreach cell [concat $cells $ties] {
        set row [expr {$slot % 3}]
        set x [expr {$cx - 15 * $dbu + [lindex $runs $row]}]
        set y [expr {$cy + ($row - 1) * $row_height}]
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        lset runs $row [expr {[lindex $runs $row] + [[$cell getMaster] getWidth]}]
        incr slot
        lappend new_cells $cell
    }
    incr index
}
foreach inst $new_cells {
    if {![string match *_flop* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
foreach net $tie_nets {
    $net setDoNotTouch 1
}
global_connect
detailed_placement
check_placement

# Report: each cluster's centre as the mean of its cells, and the farthest register from a cluster
set by_cluster {}
foreach inst $new_cells {
    regexp "^(${SPARE_PREFIX}_c\\d+)_" [$inst getName] -> cluster
    set box [$inst getBBox]
    dict lappend by_cluster $cluster [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set placed_centres {}
dict for {cluster points} $by_cluster {
    set x [expr {[tcl::mathop::+ {*}[lmap p $points { lindex $p 0 }]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap p $points { lindex $p 1 }]] / [llength $points]}]
    lappend placed_centres [list $x $y]
    note [format "cluster %s: %d cells about (%.1f %.1f)" $cluster [llength $points] [microns $x] [microns $y]]
}
set farthest 0
foreach point $registers {
    set farthest [expr {max($farthest, [lindex [nearest_centre {*}$point $placed_centres] 1])}]
}
note [format "placement: %d clusters, %d cells with their ties, %d tie nets, farthest register %.1f um from a\
    cluster (at most %.1f)" $cluster_count [llength $new_cells] [llength $tie_nets] [microns $farthest] $reach]
close $report

save_stage detail_place
write_def $BUILD/detail_place.def
