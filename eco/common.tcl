source flow/common.tcl
source eco/settings.tcl

# Master, place and signal nets of every cell.
proc cell_states {} {
    set states {}
    foreach inst [[ord::get_db_block] getInsts] {
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                lappend nets [[$iterm getMTerm] getName] [$net getName]
            }
        }
        dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
    }
    return $states
}

# Cells added, resized, moved and removed between two states, and the nets to route again.
# These are all nets of such cells, and of the other cells the nets of pins that changed net.
proc compare_cells {before after} {
    set changes [dict create added {} resized {} moved {} removed {} nets {}]
    dict for {name state} $after {
        lassign $state master location orient nets
        if {![dict exists $before $name]} {
            dict set changes added $name $master
            foreach net [dict values $nets] {
                dict set changes nets $net 1
            }
            continue
        }
        lassign [dict get $before $name] old_master old_location old_orient old_nets
        if {$old_master ne $master || $old_location ne $location || $old_orient ne $orient} {
            if {$old_master ne $master} {
                dict set changes resized $name "$old_master $master"
            } else {
                dict set changes moved $name $master
            }
            foreach net [concat [dict values $old_nets] [dict values $nets]] {
                dict set changes nets $net 1
            }
            continue
        }
        foreach pin [lsort -unique [concat [dict keys $old_nets] [dict keys $nets]]] {
            set old_net [expr {[dict exists $old_nets $pin] ? [dict get $old_nets $pin] : ""}]
            set net [expr {[dict exists $nets $pin] ? [dict get $nets $pin] : ""}]
            if {$old_net ne $net} {
                dict set changes nets $old_net 1
                dict set changes nets $net 1
            }
        }
    }
    dict for {name state} $before {
        if {[dict exists $after $name]} continue
        dict set changes removed $name [lindex $state 0]
        foreach net [dict values [lindex $state 3]] {
            dict set changes nets $net 1
        }
    }
    dict unset changes nets ""
    return $changes
}
