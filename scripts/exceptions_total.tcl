set modes {}
set order {}
set failures {}

# MODE TABLES
foreach table $argv {
    if {![regexp {exceptions_(\w+)\.tsv$} $table -> mode]} {
        error "$table: not a mode's exception table"
    }
    if {![file exists $table]} {
        error "$table: missing, so the total can't be computed"
    }
    lappend modes $mode
    set source [open $table r]
    set rows 0
    foreach line [split [read $source] \n] {
        if {$line eq ""} continue
        set fields [split $line \t]
        if {[llength $fields] != 5 || ![string is integer -strict [lindex $fields 2]]
                || ![string is integer -strict [lindex $fields 3]]} {
            error "$table: unreadable line '$line'"
        }
        lassign $fields location command endpoints held reason
        if {$location ni $order} {
            lappend order $location
            set commands($location) $command
            set reasons($location) $reason
            set totals($location) 0
            set reach($location) 0
        }
        if {![info exists counts($location,$mode)]} {
            set counts($location,$mode) 0
        }
        incr counts($location,$mode) $endpoints
        incr totals($location) $endpoints
        incr reach($location) $held
        incr rows
    }
    close $source
    if {!$rows} {
        error "$table: no exception"
    }
}

# TOTAL
# An exception must cover endpoints, or for case analysis hold pins, in at least one mode.
set heading [format "%-22s %-18s" location command]
foreach mode $modes {
    append heading [format " %7s" $mode]
}
puts "$heading   total    held  reason"
set total 0
foreach location $order {
    set row [format "%-22s %-18s" $location $commands($location)]
    foreach mode $modes {
        set count [expr {[info exists counts($location,$mode)] ? $counts($location,$mode) : "-"}]
        append row [format " %7s" $count]
    }
    puts [format "%s %7d %7d  %s" $row $totals($location) $reach($location) $reasons($location)]
    incr total $totals($location)
    if {$commands($location) eq "set_case_analysis"} {
        if {!$reach($location)} {
            lappend failures "$location holds nothing in any mode"
        }
    } elseif {!$totals($location)} {
        lappend failures "$location matches no path in any mode"
    }
}
puts "exceptions [llength $order], excepted endpoints $total"

if {[llength $failures]} {
    foreach failure $failures {
        puts "FAIL: $failure"
    }
    exit 1
}
