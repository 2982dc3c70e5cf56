source flow/common.tcl

set stage [expr {[info exists ::env(EXCEPTIONS_STAGE)] ? $::env(EXCEPTIONS_STAGE) : "final"}]
set mode $::env(EXCEPTIONS_MODE)
set table $::env(EXCEPTIONS_TABLE)
set pin_list [file rootname $table].pins
file delete $table $pin_list

read_timing_libraries
read_db $build_dir/$stage.odb
set ::clock_tree_built 1

# EXCEPTION RECORD
# Each exception command is recorded with its file, line and arguments while the mode's
# constraints are read, and then runs as written.
set exceptions {}
foreach command {set_false_path set_max_delay set_min_delay set_multicycle_path set_case_analysis \
        set_disable_timing set_clock_groups} {
    rename $command constraint_$command
    proc $command {args} [string map [list COMMAND $command] {
        set caller [info frame -1]
        if {![dict exists $caller file]} {
            error "COMMAND outside a constraint file"
        }
        lappend ::exceptions [list COMMAND [dict get $caller file] [dict get $caller line] $args]
        uplevel 1 [list constraint_COMMAND {*}$args]
    }]
}
read_sdc constraints/tomato_clm_$mode.sdc

# ENDPOINTS
# An exception covers the endpoints of the paths that its -from, -through and -to points
# select. A hold-only false path has no hold paths left, so it is counted on the setup paths
# through the same points.
proc path_endpoints {search points} {
    set ends [find_timing_paths {*}$search {*}$points -group_path_count 1000000 -endpoint_path_count 1]
    lsort -unique [lmap end $ends {get_full_name [$end pin]}]
}

proc exception_search {command arguments} {
    set points {}
    set setup_only 0
    set hold_only 0
    for {set index 0} {$index < [llength $arguments]} {incr index} {
        set word [lindex $arguments $index]
        switch -- $word {
            -from - -rise_from - -fall_from - -to - -rise_to - -fall_to -
            -through - -rise_through - -fall_through {
                lappend points $word [lindex $arguments [incr index]]
            }
            -setup { set setup_only 1 }
            -hold { set hold_only 1 }
            -comment { incr index }
        }
    }
    switch -- $command {
        set_max_delay { set search {-path_delay max} }
        set_min_delay { set search {-path_delay min} }
        set_multicycle_path { set search [expr {$hold_only ? {-path_delay min} : {-path_delay max}}] }
        set_false_path {
            if {$hold_only} {
                set search {-path_delay max}
            } elseif {$setup_only} {
                set search {-path_delay min}
            } else {
                set search {-path_delay max -unconstrained}
            }
        }
    }
    list $search $points
}

# Case analysis removes paths rather than choosing them, so it covers no endpoint. The count
# beside it is of the endpoints that its pins reach, to show that it holds something.
proc held_endpoints {arguments} {
    set pins [lindex $arguments end]
    set reached [get_fanout -from $pins -endpoints_only -flat -trace_arcs all]
    llength [lsort -unique [lmap pin $reached {get_full_name $pin}]]
}

# The reason is the nearest comment above the command, past the lines that set its arguments
# and without the section labels.
proc reason {file line} {
    set source [open $file r]
    set lines [split [read $source] \n]
    close $source
    set comment {}
    for {set index [expr {$line - 2}]} {$index >= 0} {incr index -1} {
        set text [string trim [lindex $lines $index]]
        if {[string match #* $text]} {
            set text [string trim [string range $text 1 end]]
            if {![regexp {[a-z]} $text]} break
            set comment [linsert $comment 0 $text]
        } elseif {[llength $comment] || $text eq ""} {
            break
        }
    }
    join $comment " "
}

# COUNT
set rows {}
set pin_rows {}
set failures {}
set total 0
puts [format "%-32s %-20s %9s %7s" location command endpoints held]
foreach exception $exceptions {
    lassign $exception command file line arguments
    set location [file tail $file]:$line
    set endpoints 0
    set held 0
    switch -- $command {
        set_case_analysis {
            set held [held_endpoints $arguments]
        }
        set_false_path - set_max_delay - set_min_delay - set_multicycle_path {
            lassign [exception_search $command $arguments] search points
            set covered [path_endpoints $search $points]
            set endpoints [llength $covered]
            foreach pin $covered {
                lappend pin_rows [join [list $location $command $pin] \t]
            }
        }
        default {
            lappend failures "$location: $command is not counted by this script"
        }
    }
    incr total $endpoints
    puts [format "%-32s %-20s %9d %7d" $location $command $endpoints $held]
    lappend rows [join [list $location $command $endpoints $held [reason $file $line]] \t]
}
puts "$mode: [llength $exceptions] exceptions, $total excepted endpoints on $stage"

if {![llength $exceptions]} {
    lappend failures "no exception was read from the $mode constraints"
}
if {[llength $failures]} {
    error [join $failures "; "]
}

# TABLES
# A line per exception, and a line per endpoint that it covers for comparing two netlists.
# Both are written only once every exception is counted.
set output [open $table w]
puts $output [join $rows \n]
close $output
set output [open $pin_list w]
puts $output [join $pin_rows \n]
close $output
