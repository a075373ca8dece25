# Integration SDC of one corner for the timing model, without the input drivers

# write_timing_model counts an input's driving cell, the clock port's too,
# into every arc from that input, so the models see ideal input transitions.
lassign $argv source target
set channel [open $source]
set lines [split [read $channel] "\n"]
close $channel

set kept {}
set dropped 0
foreach line $lines {
    if {[regexp {^\s*set_driving_cell\M} $line]} {
        incr dropped
        continue
    }
    lappend kept $line
}
if {!$dropped} {
    error "$source sets no driving cell, so it is not the SDC this script expects"
}

set channel [open $target w]
puts $channel "# Written by flow/views/model_sdc.tcl from $source, less $dropped set_driving_cell"
puts -nonewline $channel [join $kept "\n"]
close $channel
