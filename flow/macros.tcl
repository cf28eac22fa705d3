# SRAM strips: two facing pairs in the southern half, centred between the west and east columns

source flow/common.tcl
open_stage scan_swap

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set site [[lindex [$block getRows] 0] getSite]
set row_height [expr {[$site getHeight] / double($dbu)}]
set site_width [expr {[$site getWidth] / double($dbu)}]

# Macros by row
# The SRAMs are found by their masters and taken in the order of their names, which number them by the row of
# the block that each one stores.
set srams [lsort -dictionary -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} \
    [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]]
if {[llength $srams] != 2 * [llength $MACRO_PAIRS]} {
    error "macros: [llength $srams] SRAMs found for [llength $MACRO_PAIRS] pairs"
}
set master [[lindex $srams 0] getMaster]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]

# Columns
set x [expr {$core_llx + round(($core_width - $width) / 2 / $site_width) * $site_width}]
puts [format "macros: columns of %.1f um west and %.1f um east" [expr {$x - $core_llx}] \
    [expr {$core_llx + $core_width - $x - $width}]]

# Pairs, from the south
# The lower strip of a pair is mirrored so that its pins, on one long edge, face the upper strip's pins across
# the channel. Each strip starts on a row boundary so that the rows in the channel stay whole.
set y [expr {$core_lly + $MACRO_SOUTH_MARGIN}]
set channel [expr {ceil(($height + $MACRO_CHANNEL) / $row_height) * $row_height - $height}]
foreach pair $MACRO_PAIRS {
    lassign $pair lower upper
    set y [expr {$core_lly + ceil(($y - $core_lly) / $row_height) * $row_height}]
    place_macro -macro_name [[lindex $srams $lower] getName] -location [list $x $y] -orientation MX -exact
    set y_upper [expr {$y + $height + $channel}]
    place_macro -macro_name [[lindex $srams $upper] getName] -location [list $x $y_upper] -orientation R0 -exact
    set_macro_halo -macro_name [[lindex $srams $lower] getName] -halo $MACRO_PLACE_HALO
    set_macro_halo -macro_name [[lindex $srams $upper] getName] -halo $MACRO_PLACE_HALO
    set gap_bottom [expr {$y_upper + $height}]
    set y [expr {$gap_bottom + $MACRO_PAIR_GAP}]
}
foreach sram $srams {
    $sram setPlacementStatus FIRM
}

# Rows and blockages
# Rows are cut a halo's width around each strip. The gap between the pairs faces only the strips' backs, so
# it is blocked: cells there would be walled in by the strips' metal.
lassign $MACRO_PLACE_HALO halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y
for {set i 0} {$i < [llength $MACRO_PAIRS] - 1} {incr i} {
    set lower [lindex $srams [lindex $MACRO_PAIRS $i 1]]
    set upper [lindex $srams [lindex $MACRO_PAIRS [expr {$i + 1}] 0]]
    set bottom [expr {[[$lower getBBox] yMax] / double($dbu)}]
    set top [expr {[[$upper getBBox] yMin] / double($dbu)}]
    create_blockage -region [list $core_llx $bottom [expr {$core_llx + $core_width}] $top]
}

foreach sram $srams {
    set box [$sram getBBox]
    puts [format "macros: %s %s at (%.2f %.2f) to (%.2f %.2f)" [$sram getName] [$sram getOrient] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

save_stage macros
