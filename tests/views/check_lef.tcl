# LEF abstract against the final database: the abstract placed alone in an empty top

source flow/rpe/setup.tcl
source flow/lib/kit.tcl
source flow/lib/bumps.tcl

set report [open $::env(REPORT) w]
set failures 0
proc judge {ok text} {
    puts $::report "[expr {$ok ? "pass" : "FAIL"}]  $text"
    if {!$ok} {
        incr ::failures
    }
}

proc box_text {box {dx 0} {dy 0}} {
    format "%s %d %d %d %d" [[$box getTechLayer] getName] \
        [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]
}

# final database
read_db $::env(FINAL_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set layout_pins {}
set layout_directions {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend shapes [box_text $box]
        }
    }
    dict set layout_pins [$bterm getName] [lsort $shapes]
    dict set layout_directions [$bterm getName] [$bterm getIoType]
}

# the abstract in a database of its own, placed at the origin of an empty top
set view_db [odb::dbDatabase_create]
odb::read_lef $view_db [lindex [cell_lefs] 0]
odb::read_lef $view_db $::env(LEF)
set chip [odb::dbChip_create $view_db [$view_db getTech]]
set top [odb::dbBlock_create $chip top]
set master [$view_db findMaster rpe]
judge [expr {$master ne "NULL"}] "the abstract holds a macro rpe"
if {$master eq "NULL"} {
    close $report
    error "$::env(LEF) holds no macro rpe"
}
# Placed unrotated, so a master's shape moves by the instance's origin alone.
set instance [odb::dbInst_create $top $master u_rpe]
$instance setOrigin 0 0
$instance setPlacementStatus PLACED
judge [expr {[$instance getOrient] eq "R0"}] "the abstract placed unrotated"
lassign [$instance getOrigin] origin_x origin_y

judge [expr {[$master getWidth] == [$die dx] && [$master getHeight] == [$die dy]}] \
    "size [expr {[$master getWidth] / double($dbu)}] x [expr {[$master getHeight] / double($dbu)}] um against the die"

set view_pins {}
set view_directions {}
set supply_shapes {}
foreach mterm [$master getMTerms] {
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend shapes [box_text $box $origin_x $origin_y]
        }
    }
    if {[$mterm getSigType] in {POWER GROUND}} {
        dict set supply_shapes [$mterm getName] $shapes
    } else {
        dict set view_pins [$mterm getName] [lsort $shapes]
        dict set view_directions [$mterm getName] [$mterm getIoType]
    }
}

# signal pins: the same names, directions, layers and rectangles
set missing [lmap name [dict keys $layout_pins] {if {[dict exists $view_pins $name]} continue; set name}]
set extra [lmap name [dict keys $view_pins] {if {[dict exists $layout_pins $name]} continue; set name}]
set shape_count 0
dict for {name shapes} $layout_pins {
    incr shape_count [llength $shapes]
}
judge [expr {![llength $missing] && ![llength $extra] && $shape_count}] \
    "[dict size $view_pins] signal pins against [dict size $layout_pins] with $shape_count shapes in the layout\
    ([llength $missing] missing [lrange $missing 0 4], [llength $extra] extra [lrange $extra 0 4])"
set moved {}
set turned {}
dict for {name shapes} $layout_pins {
    if {![dict exists $view_pins $name]} continue
    if {[dict get $view_pins $name] ne $shapes} {
        lappend moved "$name ([dict get $view_pins $name] against $shapes)"
    }
    if {[dict get $view_directions $name] ne [dict get $layout_directions $name]} {
        lappend turned $name
    }
}
judge [expr {![llength $moved]}] "[llength $moved] pins differ in layer or rectangle [join [lrange $moved 0 2] {, }]"
judge [expr {![llength $turned]}] "[llength $turned] pins differ in direction [lrange $turned 0 4]"

# supply pins: M9 only, each shape on its rail's strap and under its rail's pad
set bumps [read_bump_map $::env(BUMPS)]
foreach net {VDD VSS} {
    if {![dict exists $supply_shapes $net]} {
        judge 0 "$net has no pin"
        continue
    }
    set straps [supply_wires $block $net M9]
    set astray {}
    set fed {}
    foreach shape [dict get $supply_shapes $net] {
        lassign $shape layer x1 y1 x2 y2
        lassign [lmap value [list $x1 $y1 $x2 $y2] {expr {$value / double($dbu)}}] x1 y1 x2 y2
        set on_strap 0
        foreach strap $straps {
            lassign $strap sx1 sy1 sx2 sy2
            if {$x1 >= $sx1 && $x2 <= $sx2 && $y1 >= $sy1 && $y2 <= $sy2} {
                set on_strap 1
            }
        }
        set under 0
        foreach bump $bumps {
            lassign $bump bump_x bump_y bump_net pad
            set half [expr {$pad / 2.0}]
            if {$bump_net eq $net && $x1 >= $bump_x - $half - 1e-6 && $x2 <= $bump_x + $half + 1e-6 \
                    && $y1 >= $bump_y - $half - 1e-6 && $y2 <= $bump_y + $half + 1e-6} {
                set under 1
                dict set fed "$bump_x $bump_y" 1
            }
        }
        if {$layer ne "M9" || !$on_strap || !$under} {
            lappend astray $shape
        }
    }
    set rail_bumps [lmap bump $bumps {if {[lindex $bump 2] ne $net} continue; lrange $bump 0 1}]
    set unfed [lmap bump $rail_bumps {if {[dict exists $fed $bump]} continue; set bump}]
    judge [expr {![llength $astray]}] \
        "$net [llength [dict get $supply_shapes $net]] shapes, [llength $astray] off its M9 straps or pads [lrange $astray 0 2]"
    judge [expr {![llength $unfed]}] "$net pin under [dict size $fed] of [llength $rail_bumps] bumps, none under [lmap bump $unfed {format (%s) [join $bump {, }]}]"
}

# obstructions over the core on M1 to M7
set obstructed {}
foreach box [$master getObstructions] {
    lassign [box_text $box $origin_x $origin_y] layer x1 y1 x2 y2
    if {$x1 <= [$core xMin] && $y1 <= [$core yMin] && $x2 >= [$core xMax] && $y2 >= [$core yMax]} {
        dict set obstructed $layer 1
    }
}
set open_layers [lmap layer {M1 M2 M3 M4 M5 M6 M7} {if {[dict exists $obstructed $layer]} continue; set layer}]
judge [expr {![llength $open_layers]}] "core obstructed on M1 to M7, open on [join $open_layers {, }]"

puts $report [expr {$failures ? "lef: FAIL, $failures items" : "lef: PASS"}]
close $report
if {$failures} {
    error "$failures items of the abstract disagree with $::env(FINAL_DB), see $::env(REPORT)"
}
