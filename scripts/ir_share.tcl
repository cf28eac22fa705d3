# Static IR drop of both levels against each level's share, from their sign-off runs

package require json

lassign $argv build_root signoff_root report_file

# Shares
# The drops of the two levels add up at a cell inside a partition, so each level gets a part of the 3% rail
# budget: 2.0% inside a partition and 1.0% at the top.
set SHARES {idm_channel 2.0 markhor_idm 1.0}
set TOTAL 3.0

set failures 0
set lines {}

proc verdict {passed text} {
    global failures lines
    lappend lines "[expr {$passed ? "PASS" : "FAIL"}] $text"
    if {!$passed} {
        incr failures
    }
}

# The figure of one level's run, which must have judged the level's final DEF
proc level_drop {level} {
    global build_root signoff_root
    set report $signoff_root/$level/report.json
    set def $build_root/$level/final/$level.def
    foreach file [list $report $def] {
        if {![file exists $file]} {
            error "$file is missing"
        }
    }
    set stream [open $report]
    set run [json::json2dict [read $stream]]
    close $stream
    set read ""
    dict for {input hash} [dict get $run inputs] {
        if {[file normalize $input] eq [file normalize $def]} {
            set read $hash
        }
    }
    if {$read eq ""} {
        error "the run in [file dirname $report] did not read $def"
    }
    if {$read ne [lindex [exec sha256sum $def] 0]} {
        error "the run in [file dirname $report] judged an older $def"
    }
    if {![dict exists $run figures ir_drop_pct]} {
        error "the run in [file dirname $report] gives no ir_drop_pct"
    }
    set drop [dict get $run figures ir_drop_pct]
    if {![string is double -strict $drop]} {
        error "ir_drop_pct of $level is not a number: $drop"
    }
    return $drop
}

set total 0.0
set complete 1
dict for {level share} $SHARES {
    if {[catch {level_drop $level} drop]} {
        verdict 0 "$level: could not read its drop: $drop"
        set complete 0
        continue
    }
    set total [expr {$total + $drop}]
    verdict [expr {$drop <= $share}] [format "%s static IR drop %.3f%%, share %.1f%%" $level $drop $share]
}
if {$complete} {
    verdict [expr {$total <= $TOTAL}] [format "both levels %.3f%%, budget %.1f%%" $total $TOTAL]
} else {
    verdict 0 "both levels: not summed, a level's drop is missing"
}

file mkdir [file dirname $report_file]
set record [open $report_file w]
puts $record [join $lines \n]
puts $record "$failures failed"
close $record
puts [join $lines \n]
exit [expr {$failures > 0}]
