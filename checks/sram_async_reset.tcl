# Run by checks/sram_async_reset in OpenSTA's sta, which sets the environment.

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

# FANIN OF THE SRAM PINS
# Backwards from each input pin of an SRAM through combinational cells, stopping at
# registers, latches, clock gates, ports and ties.
set srams [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_*" *]
if {![llength $srams]} {
    puts "FAIL: no SRAM macro (RM_IHPSG13_*) in $netlist"
    exit 1
}
set visited {}
set findings {}
set checked_pins 0
set checked_registers 0
foreach sram $srams {
    foreach macro_pin [input_pins $sram] {
        incr checked_pins
        set queue [list [get_nets -quiet -of_objects $macro_pin]]
        while {[llength $queue]} {
            set net [lindex $queue 0]
            set queue [lrange $queue 1 end]
            if {$net eq "" || [dict exists $visited [get_full_name $net]]} continue
            dict set visited [get_full_name $net] 1
            set driver [driver_of $net]
            if {$driver eq ""} continue
            set instance [get_cells -of_objects $driver]
            set name [cell_name $instance]
            if {[dict exists $sequential $name]} {
                incr checked_registers
                if {![dict exists $async_pins $name]} continue
                foreach async [lsort -unique [dict get $async_pins $name]] {
                    set pin [get_pins -quiet [get_full_name $instance]/$async]
                    if {$pin eq "" || [held_constant $pin]} continue
                    lappend findings "[get_full_name $instance] ($name, $async live) reaches [get_full_name $macro_pin]"
                }
                continue
            }
            foreach input [input_pins $instance] {
                lappend queue [get_nets -quiet -of_objects $input]
            }
        }
    }
}

puts "sram_async_reset: [llength $srams] SRAMs, $checked_pins input pins, $checked_registers registers in their fanin"
if {[llength $findings]} {
    foreach finding [lrange $findings 0 19] {
        puts "  $finding"
    }
    puts "FAIL: [llength $findings] registers with a live asynchronous set or clear drive SRAM inputs"
    exit 1
}
puts "PASS: no register with a live asynchronous set or clear drives an SRAM input"
exit 0
