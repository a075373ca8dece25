# Clock insertion, skew and slew of the final database, one corner and one mode a session

source flow/rpe/setup.tcl
source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/lib/timing.tcl

set corner $::env(CORNER)
set mode $::env(MODE)
set report_file $::env(REPORT)

read_views $corner
read_db $::env(FINAL_DB)

# The port budgets refer to the built tree, and the SDC's port loads are read
# ahead of the parasitics so that they are timed with them.
set ::clock_tree_built 1
read_checked_sdc flow/rpe/rpe_$mode.sdc
set_propagated_clock [all_clocks]
if {$::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    set parasitics "extracted $::env(SPEF)"
} else {
    set_parasitic_model
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

set report [open $report_file w]
set pin_table [open [file rootname $report_file]_pins.txt w]
puts $report "session $mode $corner parasitics $parasitics"

# insertion delay and skew at the flops, and at the macros apart
set register_pins [all_registers -clock_pins]
set macro_pins {}
foreach pin [get_pins -hierarchical *] {
    if {[sta::is_clock $pin] && [get_property [get_cells -of_objects $pin] ref_name] in $macros} {
        lappend macro_pins $pin
    }
}
foreach clock {clk pclk} {
    set flop_arrivals {}
    set macro_arrivals {}
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] ref_name] ni $macros} {
            lappend flop_arrivals [get_property $pin arrival_max_rise]
        }
    }
    foreach pin $macro_pins {
        if {$clock in [lmap found [get_property $pin clocks] {get_name $found}]} {
            lappend macro_arrivals [get_property $pin arrival_max_rise]
        }
    }
    foreach kind {flops macros} arrivals [list $flop_arrivals $macro_arrivals] {
        if {![llength $arrivals]} continue
        set low [tcl::mathfunc::min {*}$arrivals]
        set high [tcl::mathfunc::max {*}$arrivals]
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        puts $report [format "insertion %s %s %d min %.1f mean %.1f max %.1f" $clock $kind [llength $arrivals] $low $mean $high]
    }

    # report_clock_skew also counts the uncertainty, so the spread of the
    # flops' arrivals is given beside it. Its -clocks option fails in this
    # release, so every clock is reported and the clock's part is picked out.
    set skew {}
    foreach check {setup hold} {
        sta::redirect_string_begin
        report_clock_skew -$check -digits 1
        set text [sta::redirect_string_end]
        dict set skew $check none
        foreach part [split [string map {"Clock " \x01} $text] \x01] {
            if {[string match "$clock\n*" $part] && [regexp "(-?\[0-9.\]+) $check skew" $part -> value]} {
                dict set skew $check $value
            }
        }
    }
    puts $report [format "skew %s spread %.1f setup %s hold %s" $clock \
        [expr {[tcl::mathfunc::max {*}$flop_arrivals] - [tcl::mathfunc::min {*}$flop_arrivals]}] \
        [dict get $skew setup] [dict get $skew hold]]
}

# slew at every pin of the tree, by clock and kind
foreach pin $register_pins {
    set is_register([get_full_name $pin]) 1
}
set pin_count {}
set worst {}
foreach pin [get_pins -hierarchical *] {
    if {![sta::is_clock $pin]} continue
    set name [get_full_name $pin]
    set cell [get_cells -of_objects $pin]
    set ref [get_property $cell ref_name]
    set lib_cell [get_lib_cells -of_objects $cell]
    if {$ref in $macros} {
        set kind macro
    } elseif {[string match ICG* $ref]} {
        set kind gate
    } elseif {[info exists is_register($name)]} {
        set kind register
    } elseif {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
        set kind buffer
    } else {
        set kind other
    }
    set slew [get_property $pin slew_max]
    foreach clock [get_property $pin clocks] {
        set key "[get_name $clock] $kind"
        puts $pin_table [format "%-5s %-8s %7.1f  %s (%s)" [get_name $clock] $kind $slew $name $ref]
        dict incr pin_count $key
        if {![dict exists $worst $key] || $slew > [lindex [dict get $worst $key] 0]} {
            dict set worst $key [list $slew $name]
        }
    }
}
foreach key [lsort [dict keys $worst]] {
    lassign [dict get $worst $key] slew name
    puts $report [format "slew %s %d worst %.1f at %s" $key [dict get $pin_count $key] $slew $name]
}
# Port registers' clock arrivals by interface in functional mode, and their
# worst distance from the mean arrival over all the clock's registers, the
# figure that sign-off judges
if {$mode eq "func"} {
    set port_file [file rootname $report_file]_ports.txt
    report_port_skew $corner $port_file
    set channel [open $port_file]
    puts -nonewline $report [read $channel]
    close $channel
    file delete $port_file
}
puts $report "end"
close $pin_table
close $report
