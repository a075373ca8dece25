# Integration SDC of one mode at one corner, and the port slacks it must keep

source flow/rpe/setup.tcl
source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/views/port_slack.tcl

set mode $::env(MODE)
set corner $::env(CORNER)
set source_sdc flow/rpe/rpe_$mode.sdc
set target_sdc $::env(SDC)
set slacks $::env(SLACKS)

# Parasitics go in ahead of the SDC, as in sign-off, so that the reference
# registers are chosen on the routed clock tree.
read_views $corner
read_db $::env(FINAL_DB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_checked_sdc $source_sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

# reference registers and their clock arrival
set reference {}
foreach key [array names ::clock_arrival::chosen] {
    lassign [split $key ,] clock label
    set pin $::clock_arrival::chosen($key)
    dict set reference $clock [list $label \
        [format %.2f [get_property $pin arrival_min_rise]] [format %.2f [get_property $pin arrival_max_rise]]]
}
foreach clock {clk pclk} {
    if {![dict exists $reference $clock]} {
        error "$source_sdc chose no reference register for $clock"
    }
}

# Each at_mean_arrival variable becomes the clock and its arrival at the
# reference register. OpenSTA takes that register's late arrival for a -max
# delay and its early arrival for a -min delay, on inputs and outputs alike.
set channel [open $source_sdc]
set lines [split [string trimright [read $channel]] "\n"]
close $channel

set clock_of {}
set kept {}
foreach line $lines {
    if {[regexp {^# rpe (.*) \(ps, fF\)$} $line -> title]} {
        lappend kept "# rpe $title at $corner, for integration (ps, fF)"
        continue
    }
    if {[regexp {^source /opt/signoff/sdc.tcl$} $line]} {
        lappend kept "# Port delays count from the clock ports, with the clock's early and late"
        lappend kept "# arrival at the block's reference register at $corner folded in."
        continue
    }
    if {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $line -> variable clock]} {
        lassign [dict get $reference $clock] label early late
        dict set clock_of $variable $clock
        lappend kept "set ${variable}_early $early"
        lappend kept "set ${variable}_late $late"
        continue
    }
    if {[regexp {^(set_(input|output)_delay) \{\*\}\$(\w+) -(max|min) (\S+) (.*)$} $line -> command direction variable side budget rest]} {
        set arrival [expr {$side eq "max" ? "late" : "early"}]
        set sign [expr {$direction eq "input" ? "+" : "-"}]
        lappend kept "$command -clock [dict get $clock_of $variable] -$side \[expr {$budget $sign \$${variable}_$arrival}\] $rest"
        continue
    }
    if {[regexp {at_mean_arrival|mean_clock_arrival|\{\*\}\$} $line]} {
        error "$source_sdc: no rule for the line: $line"
    }
    lappend kept $line
}
lappend kept "" "set_propagated_clock \[all_clocks\]"

set channel [open $target_sdc w]
puts $channel [join $kept "\n"]
close $channel

# the chosen registers, and the slacks under the source SDC
set channel [open [file rootname $slacks].reference w]
dict for {clock entry} $reference {
    lassign $entry label early late
    puts $channel "reference $clock $label early $early late $late"
}
close $channel
write_port_slacks $slacks
