# Placement estimates against extracted parasitics, net by net
#
# openroad session: DB (a stage database under the build folder, without
# .odb), SPEF (parasitics extracted from a routed database whose nets carry
# the same names) and OUT (the table to write). Each signal net of two or
# more pins is estimated from its pins' places, as the ECO's repair times the
# nets it changes, and then read from the SPEF. One line a net: name, 1 if
# the database holds no wire for it (a net that the repair changed), fanout,
# estimated and extracted wire capacitance in fF. flow/scripts/estimate_error.py
# sums the table up.
source flow/rpe/setup.tcl
source flow/lib/kit.tcl
source flow/lib/stage.tcl

read_views SS
read_db $build_dir/$::env(DB).odb
set_parasitic_model
estimate_parasitics -placement
set block [ord::get_db_block]
set scene [sta::cmd_scene]
set names {}
set unwired [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    set name [$net getName]
    lappend names $name
    if {[$net getWire] eq "NULL"} {
        dict set unwired $name 1
    }
}
if {![llength $names]} {
    error "no signal net of two or more pins in $::env(DB)"
}
set estimates [dict create]
foreach name $names {
    dict set estimates $name [expr {[[get_nets $name] wire_capacitance $scene max] * 1e15}]
}
read_spef $::env(SPEF)
set out [open $::env(OUT) w]
foreach name $names {
    set net [get_nets $name]
    set fanout [expr {[llength [get_pins -of_objects $net]] - 1}]
    puts $out [format "%s %d %d %.3f %.3f" $name [dict exists $unwired $name] $fanout \
        [dict get $estimates $name] [expr {[$net wire_capacitance $scene max] * 1e15}]]
}
close $out
