# Routing of release 1.3's touched nets, in a scratch session with every other wire held

source flow/common.tcl
set ::clock_tree_built 1
source eco/spares/settings.tcl
source eco/spares/feeds.tcl
source eco/erased_irq/settings.tcl
source $BUILD/erased_touched.tcl

# The session starts from the DEF, since the held nets are rewritten as special wiring.
read_views
read_layout_views
read_def $BUILD/erased_edit.def
read_sdc $SDC_FILE
set block [ord::get_db_block]

# Released nets
# Each loses its wire and is laid again with the touched nets, so none may have a shape on a held layer.
set tech [ord::get_db_tech]
set released {}
foreach name $ERASED_RELEASED {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "route: no net $name"
    }
    set shapes [odb::dbWireShapeItr]
    $shapes begin [$net getWire]
    set shape [odb::dbShape]
    while {[$shapes next $shape]} {
        set layer [expr {[$shape isVia] ? [[[$shape getTechVia] getTopLayer] getName] : [[$shape getTechLayer] getName]}]
        if {$layer in $ERASED_HELD_LAYERS} {
            error "route: released net $name has a shape on $layer"
        }
    }
    odb::dbWire_destroy [$net getWire]
    lappend released [$net getName]
}
set routed [concat $erased_touched $released]

# Held nets
# Every routed net outside the edit becomes special, its wire turned shape by shape into special boxes, so
# that the router keeps it as it stands. Left as a wire, the router moved four neighbours of the new nets,
# a clock trunk among them, and two shapes on Metal5.
set held 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getName] in $routed || [$net getWire] eq "NULL"} {
        continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    $shapes begin [$net getWire]
    set shape [odb::dbShape]
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            set boxes [$via getBoxes]
            set x [expr {[$shape xMin] - [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]}]
            set y [expr {[$shape yMin] - [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]}]
            odb::dbSBox_create $special $via $x $y NONE
        } else {
            # A patch of odd width and height can't be written as a special wire, so it grows by one unit.
            set x_max [$shape xMax]
            if {([$shape getDX] % 2) && ([$shape getDY] % 2)} {
                incr x_max
            }
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] $x_max [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy [$net getWire]
    $net setSpecial
    incr held
}
puts "route: $held nets held, [llength $routed] to route"

# Global and detailed route of the touched nets on Metal2 to Metal4
# The trunks are held with the rest, so they need no rule here.
spare_global_route_settings
set touched_nets {}
foreach name $routed {
    set net [get_nets -quiet $name]
    if {$net eq ""} {
        set net [get_nets -quiet [string map {[ \\[ ] \\]} $name]]
    }
    if {$net eq ""} {
        error "route: no net $name"
    }
    lappend touched_nets $net
}
route_nets_on_layers $ERASED_ROUTING_LAYERS $touched_nets
global_route
detailed_route -output_drc $BUILD/reports/erased_route_drc.rpt -droute_time_limit $DETAIL_ROUTE_TIME_LIMIT
write_def $BUILD/erased_scratch.def
