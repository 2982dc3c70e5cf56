# Run by checks/reset_on_edges in OpenSTA's sta, which sets the environment.

set netlist $::env(CHECK_NETLIST)
set top $::env(CHECK_TOP)
set libraries $::env(CHECK_LIBS)

# LIBERTY CLASSES
# Sequential cells, their asynchronous set and clear pins, and tie cells, read from the
# Liberty text itself so that no cell name of the kit is assumed.
set sequential {}
set async_pins {}
set tie_cells {}
foreach library $libraries {
    set channel [open $library]
    set text [read $channel]
    close $channel
    set starts [regexp -all -indices -inline {\n\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $text]
    set count [expr {[llength $starts] / 2}]
    for {set index 0} {$index < $count} {incr index} {
        lassign [lindex $starts [expr {2 * $index + 1}]] name_start name_end
        set name [string range $text $name_start $name_end]
        set body_end [expr {$index + 1 < $count ? [lindex $starts [expr {2 * $index + 2}] 0] : [string length $text]}]
        set body [string range $text $name_end $body_end]
        if {[regexp {\n\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(} $body]} {
            dict set sequential $name 1
        }
        foreach {- expression} [regexp -all -inline {\n\s*(?:clear|preset)\s*:\s*"([^"]*)"} $body] {
            foreach pin [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $expression] {
                dict lappend async_pins $name $pin
            }
        }
        if {[regexp {function\s*:\s*"\s*[01]\s*"} $body] && ![regexp {direction\s*:\s*"?input} $body]} {
            dict set tie_cells $name 1
        }
    }
}
if {![dict size $async_pins]} {
    puts "FAIL: no cell with an asynchronous set or clear in $libraries"
    exit 1
}

foreach library $libraries {
    read_liberty $library
}
read_verilog $netlist
link_design $top

proc cell_name {instance} {
    get_property $instance ref_name
}

proc input_pins {instance} {
    get_pins -of_objects $instance -filter "direction == input"
}

proc driver_of {net} {
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] == 1} {
        return [lindex $drivers 0]
    }
    return {}
}

# A pin is held constant when a tie cell drives it, straight or through single-input gates.
proc held_constant {pin} {
    set net [get_nets -quiet -of_objects $pin]
    for {set depth 0} {$net ne "" && $depth < 16} {incr depth} {
        if {[regexp {^1'b[01]$|^\d+'[bh][01]+$} [get_full_name $net]]} {
            return 1
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return 0
        }
        set instance [get_cells -of_objects $driver]
        set name [cell_name $instance]
        if {[dict exists $::tie_cells $name]} {
            return 1
        }
        set inputs [input_pins $instance]
        if {[dict exists $::sequential $name] || [llength $inputs] != 1} {
            return 0
        }
        set net [get_nets -quiet -of_objects [lindex $inputs 0]]
    }
    return 0
}

# FUNC MODE
# The scan bypass of the reset synchronizers is cut, as in functional operation.
foreach port {scan_mode scan_en} {
    set_case_analysis 0 [get_ports $port]
}

# RESET SOURCES OF EVERY REGISTER
# For each live asynchronous pin, the startpoints of its fanin: ports, or the clock pins of
# the registers that drive it.
# The fanin query is slow, so it runs once for each net that the buffers and inverters of a
# reset tree start from.
proc reset_root {pin} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [driver_of [get_nets -quiet -of_objects $pin]]
        if {$driver eq ""} {
            return $pin
        }
        set instance [get_cells -of_objects $driver]
        set inputs [input_pins $instance]
        if {[dict exists $::sequential [cell_name $instance]] || [llength $inputs] != 1} {
            return $pin
        }
        set pin [lindex $inputs 0]
    }
    return $pin
}

set registers [all_registers -cells]
set objects {}
set sources {}
set net_sources {}
set net_roots {}
set checked_pins 0
foreach register $registers {
    set name [cell_name $register]
    if {![dict exists $async_pins $name]} continue
    set register_name [get_full_name $register]
    dict set objects $register_name $register
    foreach async [lsort -unique [dict get $async_pins $name]] {
        set pin [get_pins -quiet -of_objects $register -filter "lib_pin_name == $async"]
        if {$pin eq ""} continue
        set pin_net [get_full_name [get_nets -of_objects $pin]]
        if {![dict exists $net_roots $pin_net]} {
            if {[held_constant $pin]} {
                dict set net_roots $pin_net constant
            } else {
                dict set net_roots $pin_net [reset_root $pin]
            }
        }
        set root [dict get $net_roots $pin_net]
        if {$root eq "constant"} continue
        incr checked_pins
        set net_name [get_full_name [get_nets -of_objects $root]]
        if {![dict exists $net_sources $net_name]} {
            set starts {}
            foreach start [get_fanin -to $root -flat -startpoints_only -trace_arcs enabled] {
                # A pin's name holds the instance path, a port's does not.
                if {[string first / [get_full_name $start]] >= 0} {
                    lappend starts [get_full_name [get_cells -of_objects $start]]
                } else {
                    lappend starts "port:[get_full_name $start]"
                }
            }
            dict set net_sources $net_name $starts
        }
        foreach start [dict get $net_sources $net_name] {
            dict lappend sources $register_name $start
        }
    }
}
if {!$checked_pins} {
    puts "FAIL: no register with a live asynchronous set or clear in $netlist"
    exit 1
}

# ASYNCHRONOUS REGISTERS
# A register is asynchronous when a port, or another asynchronous register, reaches its
# asynchronous pin. Repeated until nothing changes.
set asynchronous {}
set changed 1
while {$changed} {
    set changed 0
    dict for {register starts} $sources {
        if {[dict exists $asynchronous $register]} continue
        foreach start $starts {
            if {[string match port:* $start] || [dict exists $asynchronous $start]} {
                dict set asynchronous $register 1
                set changed 1
                break
            }
        }
    }
}

# CATCH STAGES
# The only asynchronous registers allowed are the catch stages of reset synchronizers,
# cleared by a reset port or by another such stage: their data input is a constant, or
# comes only from other registers of the synchronizer, which themselves go back to a
# constant within a few stages.
proc data_starts {register} {
    set pin [get_pins -quiet -of_objects $register -filter "lib_pin_name == D"]
    if {$pin eq "" || [held_constant $pin]} {
        return {}
    }
    lmap start [get_fanin -to $pin -flat -startpoints_only -trace_arcs enabled] {
        if {[string first / [get_full_name $start]] < 0} {
            string cat port: [get_full_name $start]
        } else {
            get_cells -of_objects $start
        }
    }
}

proc synchronizer_stage {register depth} {
    set name [get_full_name $register]
    if {[dict exists $::stage_memo $name]} {
        return [dict get $::stage_memo $name]
    }
    set result 0
    if {$depth < 6} {
        set starts [data_starts $register]
        if {[llength $starts] <= 4} {
            set result 1
            foreach start $starts {
                if {[string match port:* $start] || ![synchronizer_stage $start [expr {$depth + 1}]]} {
                    set result 0
                    break
                }
            }
        }
    }
    dict set ::stage_memo $name $result
    return $result
}

set stage_memo {}
set catch {}
dict for {register -} $asynchronous {
    if {[synchronizer_stage [dict get $objects $register] 0]} {
        dict set catch $register 1
    }
}

set findings {}
dict for {register -} $asynchronous {
    if {![dict exists $catch $register]} {
        lappend findings $register
    }
}

puts "reset_on_edges: [llength $registers] registers, $checked_pins live asynchronous pins, [dict size $asynchronous] asynchronous registers, [dict size $catch] catch stages"
if {[llength $findings]} {
    foreach finding [lrange $findings 0 19] {
        puts "  $finding: reset from [lsort -unique [dict get $sources $finding]]"
    }
    puts "FAIL: [llength $findings] registers enter reset between clock edges"
    exit 1
}
puts "PASS: every register outside the reset synchronizers' catch stages enters and leaves reset on a clock edge"
exit 0
