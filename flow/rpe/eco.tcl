# rpe timing and slew ECO on the routed database

source flow/rpe/setup.tcl
source flow/lib/kit.tcl
source flow/lib/stage.tcl

# Three sessions (ECO_STEP): extract, repair and route. The extraction drops
# the router's patches from the database it runs on, and the router needs
# none of the timing views that the repair holds.
set step $::env(ECO_STEP)
set rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

if {$step eq "extract"} {
    read_db $build_dir/route.odb
    define_process_corner -ext_model_index 0 $rules
    extract_parasitics -ext_model_file $rules
    write_spef $build_dir/route.spef
    exit
}

if {$step eq "repair"} {
    # Hold is repaired at FF and TT while setup is watched at SS, so the three
    # corners share one session. The SDC creates no generated clock, whose
    # latency could mix the corners, and every port budget counts from a
    # reference pin at its own corner.
    set eco_corners {SS TT FF}
    source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
    define_corners {*}$eco_corners
    foreach corner $eco_corners {
        foreach lib [concat [cell_liberty $corner] [macro_liberty]] {
            read_liberty -corner $corner $lib
        }
    }
    read_db $build_dir/route.odb
    set_parasitic_model

    # parasitics before the SDC's clock arrivals, and again after its set_load
    foreach corner $eco_corners {
        read_spef -corner $corner $build_dir/route.spef
    }
    set ::clock_tree_built 1
    read_checked_sdc flow/rpe/rpe_func.sdc
    set_propagated_clock [all_clocks]
    foreach corner $eco_corners {
        read_spef -corner $corner $build_dir/route.spef
    }
    set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock M4-$max_signal_layer
    set_dont_use $dont_use_cells

    proc worst_slack {corner min_max} {
        set paths [find_timing_paths -path_delay $min_max -scenes $corner -group_path_count 1 -sort_by_slack]
        return [format %.1f [sta::time_sta_ui [[lindex $paths 0] slack]]]
    }

    proc eco_figures {} {
        set line ""
        foreach corner $::eco_corners {
            append line "setup $corner [worst_slack $corner max] ps, hold $corner [worst_slack $corner min] ps, "
        }
        append line "slew violations [sta::max_slew_violation_count]"
        return $line
    }

    # A Vt swap keeps the footprint and the pins, so its wires stay.
    proc footprint {inst} {
        regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {} name
        return [list $name [$inst getLocation] [$inst getOrient]]
    }

    proc net_pins {net} {
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        foreach bterm [$net getBTerms] {
            lappend pins [$bterm getName]
        }
        return [lsort $pins]
    }

    # what the repairs can touch
    set block [ord::get_db_block]
    set old_pins [dict create]
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            dict set old_pins [$net getName] [net_pins $net]
        }
    }
    set old_masters [dict create]
    set old_places [dict create]
    set old_status [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        dict set old_masters $name [[$inst getMaster] getName]
        dict set old_places $name [footprint $inst]
        dict set old_status $name [$inst getPlacementStatus]
    }
    set before [eco_figures]
    puts "before: $before"

    # slew
    repair_design -slew_margin 20

    # setup, by sizing and Vt swap. Buffer removal crashes the resizer on a
    # routed database (stitchTrees).
    repair_timing -setup -setup_margin 5 -skip_buffer_removal -skip_gate_cloning -max_utilization 70

    # hold at TT and FF
    repair_timing -hold -hold_margin 10 -setup_margin 5 -max_utilization 70 -max_buffer_percent 10
    set repaired [eco_figures]
    puts "repaired, on the old parasitics: $repaired"

    # legalize new and resized cells, with every other cell held in place
    set moving {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $old_places $name] && [dict get $old_places $name] eq [footprint $inst]} {
            $inst setPlacementStatus LOCKED
        } else {
            lappend moving $inst
        }
    }
    detailed_placement
    dict for {name status} $old_status {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} {
            $inst setPlacementStatus $status
        }
    }
    check_placement -verbose -report_file_name $build_dir/eco_check.rpt

    # Wires go from nets whose pins changed or whose cells moved.
    set touched [dict create]
    foreach inst $moving {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] 1
            }
        }
    }
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {![dict exists $old_pins $name] || [dict get $old_pins $name] ne [net_pins $net]} {
            dict set touched $name 1
        }
    }
    # A net that keeps its wires stands as an obstruction when the changed
    # nets are routed, so one whose M1 or M2 shapes cross a new or moved cell
    # would leave the router shorts it cannot remove (513 of 808 such cells
    # lay under 594 nets in the first trial). Those nets are rerouted too.
    set bin [expr {round(5.0 * [$block getDbUnitsPerMicron])}]
    set cell_boxes [dict create]
    foreach inst $moving {
        set box [$inst getBBox]
        for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin} {incr x} {
            for {set y [expr {[$box yMin] / $bin}]} {$y <= [$box yMax] / $bin} {incr y} {
                dict lappend cell_boxes "$x $y" [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set segment [odb::dbWirePathShape]
    set covering 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set hit 0
        $paths begin $wire
        while {!$hit && [$paths getNextPath $path]} {
            while {!$hit && [$paths getNextShape $segment]} {
                set shape [$segment cget -shape]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    set layer [[$via getBottomLayer] getRoutingLevel]
                } else {
                    set layer [[$shape getTechLayer] getRoutingLevel]
                }
                if {$layer > 2} continue
                set x1 [$shape xMin]
                set y1 [$shape yMin]
                set x2 [$shape xMax]
                set y2 [$shape yMax]
                for {set x [expr {$x1 / $bin}]} {!$hit && $x <= $x2 / $bin} {incr x} {
                    for {set y [expr {$y1 / $bin}]} {!$hit && $y <= $y2 / $bin} {incr y} {
                        if {![dict exists $cell_boxes "$x $y"]} continue
                        foreach box [dict get $cell_boxes "$x $y"] {
                            lassign $box bx1 by1 bx2 by2
                            if {$x1 < $bx2 && $x2 > $bx1 && $y1 < $by2 && $y2 > $by1} {
                                set hit 1
                                break
                            }
                        }
                    }
                }
            }
        }
        if {$hit} {
            dict set touched [$net getName] 1
            incr covering
        }
    }
    puts "nets over new or moved cells: $covering"

    foreach name [dict keys $touched] {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }

    set inserted 0
    set resized 0
    set swapped 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $old_masters $name]} {
            incr inserted
        } elseif {[lindex [dict get $old_places $name] 0] ne [lindex [footprint $inst] 0]} {
            incr resized
        } elseif {[dict get $old_masters $name] ne [[$inst getMaster] getName]} {
            incr swapped
        }
    }

    # A new cell has no pin access, and a resized or swapped one keeps that of
    # its old master. The router's own pin access takes about 17 minutes at
    # 4 threads here, so each such cell takes the access of the router's class
    # of identical instances: same master, orientation and track offsets (M1
    # every 36 nm, M2 every 270 nm). The preferred access point of each pin
    # comes from any cell of the class that has one there, since an open pin
    # (a clock load cell's output) has none.
    proc access_class {master inst} {
        lassign [$inst getOrigin] x y
        return [list $master [$inst getOrient] [expr {$x % 36}] [expr {$y % 270}]]
    }
    proc flavors {master} {
        if {![regsub {_ASAP7_75t_(R|L|SL)$} $master {} base]} {
            return [list $master]
        }
        return [list $master ${base}_ASAP7_75t_R ${base}_ASAP7_75t_L ${base}_ASAP7_75t_SL]
    }
    set lost [dict create]
    set wanted [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {[dict exists $old_masters $name] && [dict get $old_masters $name] eq $master} continue
        dict set lost $name $inst
        foreach flavor [flavors $master] {
            dict set wanted [access_class $flavor $inst] 1
        }
    }
    set class_index [dict create]
    set class_points [dict create]
    foreach inst [$block getInsts] {
        if {[dict exists $lost [$inst getName]]} continue
        set class [access_class [[$inst getMaster] getName] $inst]
        if {![dict exists $wanted $class]} continue
        dict set class_index $class [$inst getPinAccessIdx]
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            set points [$iterm getPrefAccessPoints]
            if {[llength $points] && ![dict exists $class_points $class $pin]} {
                dict set class_points $class $pin $points
            }
        }
    }

    # A cell whose own class has no access for a connected pin is routed as
    # another Vt of the same layout, and gets its master back after routing.
    # Without any, the router runs its own pin access on the whole block.
    set stand_ins 0
    set orphans 0
    foreach inst [dict values $lost] {
        set own [[$inst getMaster] getName]
        set found ""
        foreach flavor [flavors $own] {
            set class [access_class $flavor $inst]
            if {$found ne "" || ![dict exists $class_index $class]} continue
            set complete 1
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}
                        && ![dict exists $class_points $class [[$iterm getMTerm] getName]]} {
                    set complete 0
                }
            }
            if {$complete} {
                set found $flavor
            }
        }
        if {$found eq ""} {
            incr orphans
            continue
        }
        if {$found ne $own} {
            odb::dbStringProperty_create $inst eco_master $own
            $inst swapMaster [[ord::get_db] findMaster $found]
            incr stand_ins
        }
        set class [access_class $found $inst]
        $inst setPinAccessIdx [dict get $class_index $class]
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            $iterm clearPrefAccessPoints
            if {![dict exists $class_points $class $pin]} continue
            foreach point [dict get $class_points $class $pin] {
                $iterm setAccessPoint [$point getMPin] $point
            }
        }
    }
    if {$orphans} {
        odb::dbBoolProperty_create $block eco_pin_access 1
    }

    # Nets with detailed routes keep them, and only the others are routed.
    global_route -congestion_report_file $build_dir/eco_congestion.rpt -verbose

    set report [open $build_dir/eco_repair.rpt w]
    puts $report "before: $before"
    puts $report "repaired, on the old parasitics: $repaired"
    puts $report "cells inserted $inserted, resized $resized, Vt swapped $swapped, legalized [llength $moving]"
    puts $report "nets to reroute [dict size $touched], $covering of them for their shapes over new or moved cells"
    puts $report "pin access copied for [expr {[dict size $lost] - $orphans}] cells ($stand_ins as another Vt), $orphans left to the router"
    close $report
    save_stage eco_repaired
    exit
}

# Route step: the router still sweeps the whole block in its first
# iterations, with every net that has wires (about 50 minutes for the first
# one at 4 threads here). So each net that keeps its wires and has no port is
# taken from it: its pins are disconnected and its wire set aside, and where
# the changed nets are routed its shapes stand as obstructions. The pins are
# connected again and the wires put back afterwards.
read_db $build_dir/eco_repaired.odb
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock M4-$max_signal_layer
set block [ord::get_db_block]
set gcell [lindex [[$block getGCellGrid] getGridX] 1]

# The gcells of the changed nets' guides. Wider margins made too many
# obstructions: 1.45 million at two gcells took the router past 32 GB.
set near [dict create]
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL" || [llength [$net getGuides]] == 0} continue
    incr rerouted
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        for {set x [expr {[$box xMin] / $gcell}]} {$x <= [$box xMax] / $gcell} {incr x} {
            for {set y [expr {[$box yMin] / $gcell}]} {$y <= [$box yMax] / $gcell} {incr y} {
                dict set near "$x $y" 1
            }
        }
    }
}

set held {}
set obstructions {}
set via_boxes [dict create]
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set segment [odb::dbWirePathShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [set wire [$net getWire]] eq "NULL" || [llength [$net getBTerms]]} continue
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $segment]} {
            set shape [$segment cget -shape]
            if {![dict exists $near "[expr {[$shape xMin] / $gcell}] [expr {[$shape yMin] / $gcell}]"]} continue
            if {![$shape isVia]} {
                lappend obstructions [odb::dbObstruction_create $block [$shape getTechLayer] \
                    [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                continue
            }
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            if {![dict exists $via_boxes [$via getName]]} {
                set boxes {}
                foreach box [$via getBoxes] {
                    lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
                dict set via_boxes [$via getName] $boxes
            }
            set point [$segment cget -point]
            foreach box [dict get $via_boxes [$via getName]] {
                lassign $box layer x1 y1 x2 y2
                lappend obstructions [odb::dbObstruction_create $block $layer [expr {[$point x] + $x1}] \
                    [expr {[$point y] + $y1}] [expr {[$point x] + $x2}] [expr {[$point y] + $y2}]]
            }
        }
    }
    set pins [$net getITerms]
    foreach iterm $pins {
        $iterm disconnect
    }
    $wire detach
    $net clearGuides
    lappend held [list $net $wire $pins]
}
puts "ECO: $rerouted nets to route, [llength $held] nets set aside, [llength $obstructions] obstructions"

# cells that got no pin access from their class
set access_args {-no_pin_access}
if {[odb::dbBoolProperty_find $block eco_pin_access] ne "NULL"} {
    set access_args {}
}

# detailed route of the changed nets
detailed_route {*}$access_args -output_drc $build_dir/eco_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
}
foreach item $held {
    lassign $item net wire pins
    foreach iterm $pins {
        $iterm connect $net
    }
    $wire attach $net
}
foreach inst [$block getInsts] {
    set property [odb::dbStringProperty_find $inst eco_master]
    if {$property ne "NULL"} {
        $inst swapMaster [[ord::get_db] findMaster [$property getValue]]
        odb::dbProperty_destroy $property
    }
}
if {![design_is_routed -verbose]} {
    error "nets left unrouted"
}

# Filler goes in after routing, like the platform's own flow. Each gap takes
# the filler of its neighbours' Vt, so every Vt needs its own.
set fillers {}
foreach vt $vt_list {
    lappend fillers FILLER_ASAP7_75t_[vt_tag $vt] FILLERxp5_ASAP7_75t_[vt_tag $vt]
}
filler_placement $fillers
global_connect

set channel [open $build_dir/eco_repair.rpt]
set repair_lines [read $channel]
close $channel
set report [open $build_dir/eco.rpt w]
puts -nonewline $report $repair_lines
puts $report "nets routed $rerouted, nets set aside [llength $held], obstructions [llength $obstructions]"
puts $report "router violations $violations"
close $report
if {$violations} {
    error "$violations routing violations after the ECO, see $build_dir/eco_drc.rpt"
}

save_stage eco
