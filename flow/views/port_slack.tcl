# Setup and hold slack at every port but the clock ports, in ps

proc write_port_slacks {path} {
    set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
    set channel [open $path w]
    foreach port [lsort -dictionary [lmap found [get_ports *] {get_full_name $found}]] {
        if {$port in $clock_ports} continue
        set values {}
        foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
            set slack [get_property [get_ports $port] $property]
            lappend values [expr {[string is double -strict $slack] && abs($slack) < 1e6 ? [format %.2f $slack] : "none"}]
        }
        puts $channel "$port [join $values { }]"
    }
    close $channel
}
