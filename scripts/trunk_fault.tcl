# Copy of a routed layout with one shape of another net beside a trunk wire, for the trunk report's fault check

source flow/common.tcl
source scripts/clock_feeds.tcl
source scripts/trunk_rules.tcl

read_views
read_db $::env(TRUNK_INPUT)
read_sdc $SDC_FILE

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set limits [trunk_layer_limits]
set gap_um [expr {[info exists ::env(TRUNK_FAULT_GAP)] ? $::env(TRUNK_FAULT_GAP) : 0.3}]
set gap [expr {round($gap_um * $dbu)}]
set fault_net trunk_spacing_fault
set half_length $dbu

# Candidates
# A shape of minimum width and 2 um long is put at the gap beside the middle of each trunk wire of 6 um or more on
# a trunk layer, on either side. The gap must lie between the layer's minimum and the rule's spacing.
lassign [clock_nets] trunk leaf
lappend trunk {*}[block_clock_feeds $leaf]
set trunk [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $trunk]
set candidates {}
foreach net $trunk {
    foreach shape [trunk_wire_shapes $net] {
        lassign $shape kind layer x0 y0 x1 y1
        if {$kind ne "wire" || ![dict exists $limits $layer]} {
            continue
        }
        set limit [dict get $limits $layer]
        if {$gap < [dict get $limit min_spacing] || $gap >= [dict get $limit rule_spacing]} {
            error "trunk fault: the gap of [expr {$gap / double($dbu)}] um must lie between the minimum spacing and\
                the rule's on $layer"
        }
        set width [dict get $limit min_width]
        if {$x1 - $x0 >= $y1 - $y0 && $x1 - $x0 >= 6 * $dbu} {
            set left [expr {($x0 + $x1) / 2 / 10 * 10 - $half_length}]
            set right [expr {$left + 2 * $half_length}]
            lappend candidates [list [$net getName] $layer $left [expr {$y1 + $gap}] $right [expr {$y1 + $gap + $width}]]
            lappend candidates [list [$net getName] $layer $left [expr {$y0 - $gap - $width}] $right [expr {$y0 - $gap}]]
        } elseif {$y1 - $y0 > $x1 - $x0 && $y1 - $y0 >= 6 * $dbu} {
            set bottom [expr {($y0 + $y1) / 2 / 10 * 10 - $half_length}]
            set top [expr {$bottom + 2 * $half_length}]
            lappend candidates [list [$net getName] $layer [expr {$x1 + $gap}] $bottom [expr {$x1 + $gap + $width}] $top]
            lappend candidates [list [$net getName] $layer [expr {$x0 - $gap - $width}] $bottom [expr {$x0 - $gap}] $top]
        }
    }
}

# A candidate is taken if nothing but its own trunk lies within the rule's spacing, and that trunk no nearer
# than the layer's minimum, so the report can fail on this spacing alone.
set items [lmap candidate $candidates { list "" {*}[lrange $candidate 1 end] }]
set margin [tcl::mathfunc::max {*}[lmap {layer limit} $limits { dict get $limit rule_spacing }]]
trunk_rules::index $items $margin
set near {}
foreach found [trunk_rules::neighbours [dict keys $limits]] {
    lassign $found id label distance
    dict lappend near $id [list $label $distance]
}
set chosen ""
for {set id 0} {$id < [llength $candidates]} {incr id} {
    lassign [lindex $candidates $id] net layer
    if {![dict exists $near $id]} {
        continue
    }
    set clear 1
    foreach hit [dict get $near $id] {
        lassign $hit label distance
        if {$label ne "net $net" || $distance < [dict get $limits $layer min_spacing]} {
            set clear 0
        }
    }
    if {$clear} {
        set chosen [lindex $candidates $id]
        break
    }
}
if {$chosen eq ""} {
    error "trunk fault: no trunk wire of [llength $candidates] candidates has room for a shape beside it"
}

# The shape, as the wire of a new net, drawn at the layer's default width
lassign $chosen trunk_net layer x0 y0 x1 y1
if {[$block findNet $fault_net] ne "NULL"} {
    error "trunk fault: the layout already has a net $fault_net"
}
set net [odb::dbNet_create $block $fault_net]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [$tech findLayer $layer] ROUTED
set half_width [expr {[[$tech findLayer $layer] getWidth] / 2}]
if {$x1 - $x0 > $y1 - $y0} {
    $encoder addPoint [expr {$x0 + $half_width}] [expr {($y0 + $y1) / 2}]
    $encoder addPoint [expr {$x1 - $half_width}] [expr {($y0 + $y1) / 2}]
} else {
    $encoder addPoint [expr {($x0 + $x1) / 2}] [expr {$y0 + $half_width}]
    $encoder addPoint [expr {($x0 + $x1) / 2}] [expr {$y1 - $half_width}]
}
$encoder end

set drawn [lindex [trunk_wire_shapes $net] 0]
if {[lrange $drawn 1 5] ne [list $layer $x0 $y0 $x1 $y1]} {
    error "trunk fault: the drawn shape $drawn differs from the chosen box $layer $x0 $y0 $x1 $y1"
}
write_db $::env(TRUNK_FAULT_OUTPUT)
puts [format "trunk fault: net %s on %s, (%.3f %.3f) to (%.3f %.3f), %.3f um beside trunk %s, written to %s" \
    $fault_net $layer [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] \
    [expr {$y1 / double($dbu)}] [expr {$gap / double($dbu)}] $trunk_net $::env(TRUNK_FAULT_OUTPUT)]
