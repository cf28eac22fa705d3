# Scan chains, stitched by location after global placement

source flow/common.tcl
open_stage global_place

set block [ord::get_db_block]
set core_top [[$block getCoreArea] yMax]
set band [expr {$SCAN_BAND_ROWS * [[[lindex [$block getRows] 0] getSite] getHeight]}]

# Flops by clock
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $SCAN_FLOP} {
        continue
    }
    set clocks [get_property [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"] clocks]
    if {[llength $clocks] != 1} {
        error "scan: [$inst getName] has [llength $clocks] clocks"
    }
    lassign [$inst getLocation] x y
    set row [expr {($core_top - $y) / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    dict lappend flops [get_name [lindex $clocks 0]] [list $row $along $inst]
}
foreach clock [dict keys $flops] {
    if {![dict exists $SCAN_CHAINS $clock]} {
        error "scan: no chains for the flops of clock $clock"
    }
}

proc q_net {inst} {
    global block
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
        $q connect [odb::dbNet_create $block "[$inst getName]_scan"]
    }
    return [$q getNet]
}

proc port_net {name} {
    global block
    set port [$block findBTerm $name]
    if {[$port getNet] eq "NULL"} {
        $port connect [odb::dbNet_create $block $name]
    }
    return [$port getNet]
}

# The scan outputs are tied low until the chains are stitched: the tie cell goes with its net.
proc drive_port {name net} {
    global block
    set port [$block findBTerm $name]
    set old [$port getNet]
    if {$old ne "NULL"} {
        $port disconnect
        if {[llength [$old getBTerms]] == 0} {
            foreach iterm [$old getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $old
        }
    }
    $port connect $net
}

# Stitch
file mkdir $BUILD/reports
set record [open $BUILD/reports/scan_chains.txt w]
dict for {clock members} $flops {
    set order [lmap flop [lsort -command {apply {{a b} {
        set by_row [expr {[lindex $a 0] - [lindex $b 0]}]
        expr {$by_row ? $by_row : ([lindex $a 1] < [lindex $b 1] ? -1 : [lindex $a 1] > [lindex $b 1])}
    }}} $members] { lindex $flop 2 }]
    set chains [dict get $SCAN_CHAINS $clock]
    set count [llength $chains]
    set total [llength $order]
    for {set c 0} {$c < $count} {incr c} {
        set index [lindex $chains $c]
        set first [expr {$c * $total / $count}]
        set last [expr {($c + 1) * $total / $count - 1}]
        set chain [lrange $order $first $last]

        # A chain that would end on a synchronizer's first stage ends on the nearest other flop instead.
        for {set k [expr {[llength $chain] - 1}]} {$k >= 0} {incr k -1} {
            if {![string match $SCAN_SYNC_FIRST_STAGE [string map {\\ {}} [[lindex $chain $k] getName]]]} {
                break
            }
        }
        if {$k < 0} {
            error "scan: chain $index holds only synchronizer first stages"
        }
        set chain [concat [lreplace $chain $k $k] [list [lindex $chain $k]]]

        set previous [port_net "$SCAN_IN_PORT\[$index\]"]
        foreach flop $chain {
            [$flop findITerm SCD] connect $previous
            set previous [q_net $flop]
        }
        drive_port "$SCAN_OUT_PORT\[$index\]" $previous
        puts "scan: chain $index on $clock, [llength $chain] flops"
        puts $record "chain $index $clock [llength $chain]"
        foreach flop $chain {
            puts $record "  [$flop getName]"
        }
    }
}
close $record

save_stage scan_stitch
write_def $BUILD/scan_stitch.def
