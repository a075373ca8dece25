# LEF abstract of the final database, supplies on the M9 straps under the bumps

source flow/lib/bumps.tcl

read_db $::env(FINAL_DB)
set block [ord::get_db_block]
set lef $::env(LEF)
set stock_lef $lef.stock
write_abstract_lef -bloat_occupied_layers $stock_lef

# each rail's own M9 straps, cut to its pads
set supply_shapes {VDD {} VSS {}}
foreach bump [read_bump_map $::env(BUMPS)] {
    lassign $bump bump_x bump_y net pad
    set half [expr {$pad / 2.0}]
    set found 0
    foreach strap [supply_wires $block $net M9] {
        lassign $strap x1 y1 x2 y2
        if {$x1 < $bump_x - $half || $x2 > $bump_x + $half} continue
        set low [expr {max($y1, $bump_y - $half)}]
        set high [expr {min($y2, $bump_y + $half)}]
        if {$low >= $high} continue
        dict lappend supply_shapes $net [format "%.3f %.3f %.3f %.3f" $x1 $low $x2 $high]
        incr found
    }
    if {!$found} {
        error "$net bump at ($bump_x, $bump_y) covers no $net strap on M9"
    }
}

# The stock abstract gives every supply shape on M1 to M9 as pin, which
# would let the top connect anywhere on the grid. Only the pad areas stay.
set channel [open $stock_lef]
set text [read $channel]
close $channel
foreach {net use} {VDD POWER VSS GROUND} {
    set pin "  PIN $net\n    USE $use ;\n    DIRECTION INOUT ;\n    PORT\n      LAYER M9 ;\n"
    foreach shape [dict get $supply_shapes $net] {
        append pin "        RECT  $shape ;\n"
    }
    append pin "    END\n  END $net\n"
    set start [string first "  PIN $net\n" $text]
    set end [string first "  END $net\n" $text $start]
    if {$start < 0 || $end < 0} {
        error "$stock_lef has no pin $net"
    }
    set text [string replace $text $start [expr {$end + [string length "  END $net\n"] - 1}] $pin]
}

# via definitions that only the stock supply pins used
set macro_start [string first "\nMACRO " $text]
set macro [string range $text $macro_start end]
set head {}
set via {}
foreach line [split [string range $text 0 $macro_start-1] "\n"] {
    if {$via eq "" && [regexp {^VIA (\S+)$} $line -> via]} {
        set via_text {}
    }
    if {$via eq ""} {
        append head "$line\n"
        continue
    }
    append via_text "$line\n"
    if {$line eq "END $via"} {
        if {[string first " $via ;" $macro] >= 0} {
            append head "$via_text\n"
        }
        set via {}
    }
}
regsub -all {\n{3,}} $head "\n\n" head
set channel [open $lef w]
puts -nonewline $channel [string trimright $head "\n"]\n$macro
close $channel
file delete $stock_lef
