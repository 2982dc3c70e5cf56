source flow/common.tcl

set stage $::env(CHECK_STAGE)
set mode $::env(CHECK_MODE)
set failures {}

read_timing_libraries
read_db $build_dir/$stage.odb
set block [ord::get_db_block]

# CONSTRAINTS
# Every name in the constraints must match an object: any warning while they are read
# fails the stage.
utl::redirectStringBegin
read_sdc constraints/tomato_clm_$mode.sdc
set sdc_messages [utl::redirectStringEnd]
set sdc_warnings [lsearch -all -inline -regexp [split $sdc_messages \n] {WARNING|ERROR|[Ww]arning:|[Ee]rror:}]
foreach line $sdc_warnings {
    puts "constraints: $line"
}
if {[llength $sdc_warnings]} {
    lappend failures "[llength $sdc_warnings] warnings reading the $mode constraints"
}

# Every endpoint is timed, and so is every input: an input without a delay (an asynchronous
# reset) must be bounded by an exception on each of its paths.
set_wire_estimates
estimate_parasitics -placement
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints -no_output_delay -no_clock -multiple_clock -loops -generated_clocks
set setup_messages [utl::redirectStringEnd]
set setup_warnings [lsearch -all -inline -regexp [split $setup_messages \n] {[Ww]arning|WARNING|ERROR}]
puts $setup_messages
if {[llength $setup_warnings]} {
    lappend failures "check_setup in $mode: [join $setup_warnings {; }]"
}
utl::redirectStringBegin
check_setup -verbose -no_input_delay
set input_messages [utl::redirectStringEnd]
foreach line [split $input_messages \n] {
    if {![regexp {^\s+(\S+)$} $line -> port]} continue
    utl::redirectStringBegin
    report_checks -from [get_ports $port] -path_delay max -format end
    set paths [utl::redirectStringEnd]
    if {[string first Endpoint $paths] < 0 || [string first unconstrained $paths] >= 0} {
        lappend failures "input $port has no delay and no bound in $mode"
    } else {
        puts "input $port: timed by exceptions alone"
    }
}

# MACROS
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set inst
}]
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "$name lies outside the core"
    }
    if {[$box xMin] % 5 || [$box yMin] % 5} {
        lappend failures "$name is off the manufacturing grid"
    }
    foreach other $macros {
        if {[$other getName] <= $name} continue
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "$name overlaps [$other getName]"
        }
    }
}
puts "macros: [llength $macros] checked"

# SUPPLY
set open_pins {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
            lappend open_pins [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
}
if {[llength $open_pins]} {
    lappend failures "[llength $open_pins] supply pins off VDD and VSS, such as [lrange $open_pins 0 4]"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "$net grid: $message"
    }
}

if {[llength $failures]} {
    foreach failure $failures {
        puts "FAIL: $failure"
    }
    error "$stage fails [llength $failures] checks in $mode"
}
puts "PASS: $stage in $mode"
