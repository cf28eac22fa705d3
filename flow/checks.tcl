# Flow checks of a placed stage in one mode

source flow/common.tcl
set stage $::env(CHECK_STAGE)
set mode $::env(CHECK_MODE)
set failures {}

proc fail {text} {
    global failures
    lappend failures $text
    puts "check failed: $text"
}

read_views
read_db $BUILD/$stage.odb

# Queries that match nothing
# Each pattern of an SDC query is looked up on its own while the constraints are read, so a name that has gone
# from the netlist fails here even where other patterns of the same list still match.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command ::checked_$command
    proc $command {args} [string map [list COMMAND $command] {
        set options {}
        set patterns {}
        for {set i 0} {$i < [llength $args]} {incr i} {
            set word [lindex $args $i]
            if {$word in {-filter -of_objects}} {
                lappend options $word [lindex $args [incr i]]
            } elseif {[string match -* $word]} {
                lappend options $word
            } else {
                lappend patterns {*}$word
            }
        }
        if {"-of_objects" ni $options && "-quiet" ni $options} {
            foreach pattern $patterns {
                if {![llength [::checked_COMMAND {*}$options -quiet $pattern]]} {
                    fail "COMMAND $pattern matches nothing"
                }
            }
        }
        ::checked_COMMAND {*}$args
    }]
}
read_sdc constraints/$DESIGN_NAME.$mode.sdc
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command {}
    rename ::checked_$command $command
}

# Unconstrained endpoints and other gaps in the constraints
# Every line of the check's own output fails. Messages that the timer prints on the way carry a tag and are
# kept as notes: at the top one tells that the partitions' scan_en pins are tied by the mode's case analysis.
with_output_to_variable gaps {check_setup -verbose}
set findings {}
set notes {}
foreach line [split $gaps \n] {
    if {[regexp {^\[(WARNING|INFO) [A-Z]+-[0-9]+\]} $line]} {
        lappend notes $line
    } elseif {[string trim $line] ne ""} {
        lappend findings $line
    }
}
if {[llength $findings]} {
    fail "check_setup:\n[join $findings \n]"
}

# Macros
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is [$macro getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        fail "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $macro && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            fail "macro $name overlaps [$other getName]"
        }
    }
}

# Supply pins
# Every cell's supply pins are on a supply net, and every Metal4 supply stripe of an SRAM has a via up to the
# grid. A stripe's box is taken from the master and turned with the instance.
proc placed_box {inst box} {
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    switch [$inst getOrient] {
        R0 {}
        MX { lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1 }
        MY { lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1 }
        R180 {
            lassign [list [expr {$width - $x1}] [expr {$width - $x0}] [expr {$height - $y1}] [expr {$height - $y0}]] x0 x1 y0 y1
        }
        default { error "no box for orientation [$inst getOrient]" }
    }
    set origin [$inst getBBox]
    list [expr {$x0 + [$origin xMin]}] [expr {$y0 + [$origin yMin]}] [expr {$x1 + [$origin xMin]}] [expr {$y1 + [$origin yMin]}]
}

set open_supplies 0
set stripes 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_supplies
        }
    }
}
if {$open_supplies} {
    fail "$open_supplies supply pins on no net"
}
foreach macro $macros {
    foreach iterm [$macro getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {POWER GROUND} || [$iterm getNet] eq "NULL"} {
            continue
        }
        set vias {}
        foreach swire [[$iterm getNet] getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] && [$wire getBlockVia] ne "NULL"} {
                    lappend vias [list [[[$wire getBlockVia] getBottomLayer] getName] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
                }
            }
        }
        foreach mpin [$mterm getMPins] {
            foreach shape [$mpin getGeometry] {
                set layer [[$shape getTechLayer] getName]
                lassign [placed_box $macro $shape] x0 y0 x1 y1
                incr stripes
                set found 0
                foreach via $vias {
                    lassign $via via_layer vx0 vy0 vx1 vy1
                    if {$via_layer eq $layer && $vx0 < $x1 && $x0 < $vx1 && $vy0 < $y1 && $y0 < $vy1} {
                        set found 1
                        break
                    }
                }
                if {!$found} {
                    fail [format "supply pin %s/%s at (%.2f %.2f) has no via to the grid" [$macro getName] \
                        [$mterm getName] [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}]]
                }
            }
        }
    }
}
# Cells are not on the rows before detailed placement, so the grid is checked as a floorplan's is.
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        fail "power grid $net: $message"
    }
}

set report [open $BUILD/reports/checks_${stage}_$mode.txt w]
puts $report "[llength $failures] failed checks on $stage in $mode mode, [llength $macros] macros and $stripes SRAM supply stripes seen"
foreach failure $failures {
    puts $report $failure
}
foreach note $notes {
    puts $report "note: $note"
}
close $report
if {[llength $failures]} {
    error "[llength $failures] failed checks on $stage in $mode mode"
}
