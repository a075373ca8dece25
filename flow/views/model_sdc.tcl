# Functional SDC for the timing models, without the input drivers

# write_timing_model counts an input's driving cell into every arc from that
# input, so the models are written with ideal input transitions.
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

set channel [open $target w]
puts $channel "# Written by flow/views/model_sdc.tcl from $source, less $dropped set_driving_cell"
puts -nonewline $channel [join $kept "\n"]
close $channel
