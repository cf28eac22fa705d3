# Netlist edit of release 1.3 on release 1.2's routed top: spares wired into the register file

source flow/common.tcl
set ::clock_tree_built 1
source eco/spares/settings.tcl
source eco/spares/feeds.tcl
source eco/spares/metal_checks.tcl
source eco/erased_irq/settings.tcl

read_views
read_db $::env(ERASED_START)
read_sdc $SDC_FILE
set block [ord::get_db_block]
file mkdir $BUILD/reports
set report [open $BUILD/reports/erased_edit.txt w]

proc note {text} {
    global report
    puts $text
    puts $report $text
}

# Wires and cells before the edit, for the route stage's comparison
set stream [open $BUILD/erased_wires_before.tcl w]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        puts $stream [list [$net getName] [wire_text $net]]
    }
}
close $stream
set stream [open $BUILD/erased_cells_before.tcl w]
foreach inst [$block getInsts] {
    puts $stream [list [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]]
}
close $stream

# Edits
# A net named INSTANCE/PIN is the net on that pin, such as a tie cell's output. Every pin that changes leaves
# its old net first; the old net's wire and the new net's wire are both laid again by the route stage.
set touched {}
set created {}
set edited_cells {}
foreach {name pin target} $ERASED_CONNECTIONS {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "edit: no instance $name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "edit: $name has no pin $pin"
    }
    if {[regexp {^(.+)/([A-Z_]+)$} $target -> source source_pin]} {
        set net [[[$block findInst $source] findITerm $source_pin] getNet]
    } else {
        set net [$block findNet $target]
        if {$net eq "NULL"} {
            if {![string match erased_* $target] && ![string match u_regfile.* $target]} {
                error "edit: no net $target"
            }
            set net [odb::dbNet_create $block $target]
            lappend created $target
        }
    }
    $inst setDoNotTouch 0
    if {$inst ni $edited_cells} {
        lappend edited_cells $inst
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        if {$old eq $net} {
            continue
        }
        $old setDoNotTouch 0
        $iterm disconnect
        if {[$old getName] ni $touched} {
            lappend touched [$old getName]
        }
    }
    $net setDoNotTouch 0
    $iterm connect $net
    if {[$net getName] ni $touched} {
        lappend touched [$net getName]
    }
}

# Checks of the edited netlist
# Every net keeps one driver and at most the fanout limit of loads, and every input of an edited cell is on
# a net.
set faults {}
foreach name $touched {
    set net [$block findNet $name]
    set drivers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        }
    }
    if {$drivers != 1 && [llength [$net getBTerms]] == 0} {
        lappend faults "$name has $drivers drivers"
    }
    if {[loads $net] > $ERASED_MAX_LOADS} {
        lappend faults "$name has [loads $net] loads"
    }
}
foreach inst $edited_cells {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
            lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is open"
        }
    }
}

# Wires of the touched nets
foreach name $touched {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# Scan record
# The new flops follow the named member on its chain, which grows by two.
set stream [open $BUILD/reports/scan_chains.txt]
set record [split [string trimright [read $stream] \n] \n]
close $stream
set escaped [string map {[ \\[ ] \\]} $ERASED_CHAIN_AFTER]
set place [lsearch -exact [lmap line $record { string trim $line }] $escaped]
if {$place < 0} {
    error "edit: $ERASED_CHAIN_AFTER is on no chain of the scan record"
}
for {set header $place} {![string match "chain *" [lindex $record $header]]} {incr header -1} {}
lassign [lindex $record $header] - chain clock length
set record [lreplace $record $header $header "chain $chain $clock [expr {$length + [llength $ERASED_CHAIN_FLOPS]}]"]
set record [linsert $record [expr {$place + 1}] {*}[lmap flop $ERASED_CHAIN_FLOPS { string cat "  " $flop }]]
set stream [open $BUILD/reports/scan_chains.txt w]
puts $stream [join $record \n]
close $stream

note "edit: [llength $edited_cells] cells edited, [llength $created] nets created, [llength $touched] nets touched"
note "edit: chain $chain grows from $length to [expr {$length + [llength $ERASED_CHAIN_FLOPS]}] flops,\
    [join $ERASED_CHAIN_FLOPS { and }] after $ERASED_CHAIN_AFTER"
note "edit: [llength $faults] faults [join $faults {, }]"
puts $report "touched nets:"
foreach name [lsort $touched] {
    puts $report "  $name [loads [$block findNet $name]] loads"
}
close $report

set stream [open $BUILD/erased_touched.txt w]
puts $stream [join $touched \n]
close $stream
set stream [open $BUILD/erased_touched.tcl w]
puts $stream [list set erased_touched $touched]
puts $stream [list set erased_cells [lmap inst $edited_cells { $inst getName }]]
close $stream

# A DEF holds no do-not-touch mark, so the marks left after the edit are listed for the assembly.
set stream [open $BUILD/erased_dont_touch.tcl w]
puts $stream [list set dont_touch_cells [lmap inst [$block getInsts] {
    if {![$inst isDoNotTouch]} continue
    $inst getName
}]]
puts $stream [list set dont_touch_nets [lmap net [$block getNets] {
    if {![$net isDoNotTouch]} continue
    $net getName
}]]
close $stream

write_verilog -remove_cells [concat $DECAP_CELLS $FILL_CELLS] $BUILD/erased_edit.v
if {[llength $faults]} {
    write_db $BUILD/erased_edit.failed.odb
    error "edit: [lindex $faults 0]"
}
write_db $BUILD/erased_edit.odb
write_def $BUILD/erased_edit.def
