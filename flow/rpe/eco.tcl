# rpe timing and slew ECO on the routed database

source flow/rpe/setup.tcl
source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/lib/timing.tcl

# Four sessions (ECO_STEP): extract, shift, repair and route. The extraction
# drops the router's patches from the database it runs on, and the router
# needs none of the timing views that the repair holds.
#
# A round starts from the database ECO_FROM (route for the first, eco for the
# second) and writes ECO_NAME.odb. The second round repairs what the first
# round's rerouting changed, on parasitics extracted from the first round's
# wires: there a rerouted net of 60 loads grew from 32.4 to 40.9 fF and broke
# the slew limit, and setup and hold at their worst lost 8.6 and 11.4 ps
# against the figures the first repair had left on the old parasitics.
set step $::env(ECO_STEP)
set eco_from $::env(ECO_FROM)
set eco_name $::env(ECO_NAME)
set rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

# A copy of a SPEF without the named nets, which then keep the
# placement estimates read before it
proc spef_without {from to names} {
    set wanted [dict create]
    foreach name $names {
        dict set wanted $name 1
    }
    set dropped [dict create]
    set skip 0
    set in [open $from]
    set out [open $to w]
    while {[gets $in line] >= 0} {
        if {$skip} {
            if {$line eq "*END"} {
                set skip 0
            }
            continue
        }
        if {[regexp {^\*D_NET (\*\d+) } $line -> id] && [dict exists $dropped $id]} {
            set skip 1
            continue
        }
        if {[regexp {^(\*\d+) (\S+)$} $line -> id name] && [dict exists $wanted $name]} {
            dict set dropped $id 1
        }
        puts $out $line
    }
    close $in
    close $out
    return [dict size $dropped]
}


# A delay buffer in front of a load pin, beside the pin's cell
proc pad_pin {iterm master name} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    set old_net [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    [$buffer findITerm A] connect $old_net
    [$buffer findITerm Y] connect $net
    $buffer setLocation {*}[[$iterm getInst] getLocation]
    $buffer setPlacementStatus PLACED
}

# Hold in scan shift mode, the floor of the met rule below and the slack the
# padding aims at (ps). The repair step times the functional mode only, in
# which the scan_in ports have no input delay, so the paths from them to the
# first flop of each chain are not timed there, and shift mode has a session
# of its own ahead of it.
set shift_floor 7.0
set shift_target 10.0
set shift_pad_master BUFx2_ASAP7_75t_R

if {$step eq "extract"} {
    read_db $build_dir/$eco_from.odb
    define_process_corner -ext_model_index 0 $rules
    extract_parasitics -ext_model_file $rules
    write_spef $build_dir/$eco_from.spef
    exit
}

# Shift step: hold in scan shift mode on the extracted parasitics, at the
# three corners. On the port repair run's layout the first round routed
# every signal net again on its guides after two DRT-1231 stops, which took
# the path from scan_in[4] to the first flop of its chain from +10.0 ps to
# +1.8 ps at FF, and no step timed shift mode again. Each scan enable or
# scan data pin under the floor gets delay buffers in front of it, one round
# at a time, until its hold slack reaches the target at every corner, timed
# with placement estimates for the nets that the buffers change. The step
# writes the pins and their buffer counts, which the repair step applies to
# its database, and saves no database itself. An endpoint of another kind
# under the floor is listed and left; setup in shift mode (a 10 ns period)
# is not judged here.
if {$step eq "shift"} {
    set eco_corners {SS TT FF}
    source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
    define_corners {*}$eco_corners
    foreach corner $eco_corners {
        foreach lib [concat [cell_liberty $corner] [macro_liberty]] {
            read_liberty -corner $corner $lib
        }
    }
    read_db $build_dir/$eco_from.odb
    set_parasitic_model
    foreach corner $eco_corners {
        read_spef -corner $corner $build_dir/$eco_from.spef
    }
    set ::clock_tree_built 1
    read_checked_sdc flow/rpe/rpe_shift.sdc
    set_propagated_clock [all_clocks]
    foreach corner $eco_corners {
        read_spef -corner $corner $build_dir/$eco_from.spef
    }
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $shift_pad_master]

    proc shift_hold {corner args} {
        set paths [find_timing_paths -path_delay min -scenes $corner -group_path_count 1 -sort_by_slack {*}$args]
        if {![llength $paths]} {
            return 1e9
        }
        return [sta::time_sta_ui [[lindex $paths 0] slack]]
    }
    proc shift_figures {} {
        set line ""
        foreach corner $::eco_corners {
            append line [format "shift hold %s %.1f ps, " $corner [shift_hold $corner]]
        }
        return [string range $line 0 end-2]
    }
    proc pin_hold {iterm} {
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set slack 1e9
        foreach corner $::eco_corners {
            set slack [expr {min($slack, [shift_hold $corner -to $pin])}]
        }
        return $slack
    }

    # scan enable and scan data pins under a slack in shift mode at any
    # corner; other endpoints under it go to ::shift_left
    set ::shift_left [dict create]
    proc scan_pins_under {slack_max} {
        set found {}
        foreach corner $::eco_corners {
            foreach path_end [find_timing_paths -path_delay min -scenes $corner -group_path_count 10000 \
                    -endpoint_path_count 1 -slack_max $slack_max -sort_by_slack] {
                set pin [[$path_end path] pin]
                set iterm [sta::sta_to_db_pin $pin]
                if {$iterm eq "NULL" || ![string match SDFH* [[[$iterm getInst] getMaster] getName]]
                        || [[$iterm getMTerm] getName] ni {SI SE}} {
                    if {![dict exists $::shift_left [get_full_name $pin]]} {
                        dict set ::shift_left [get_full_name $pin] [format "%s at %s %.1f ps" \
                            [get_full_name $pin] $corner [sta::time_sta_ui [$path_end slack]]]
                    }
                } elseif {$iterm ni $found} {
                    lappend found $iterm
                }
            }
        }
        return $found
    }

    # Each round pads the scan pins under the floor, and those padded before
    # that are still under the target.
    set before [shift_figures]
    set pins {}
    set counts [dict create]
    set edited {}
    for {set round 1} {$round <= 6} {incr round} {
        set short [scan_pins_under $shift_floor]
        foreach iterm $pins {
            if {$iterm ni $short && [pin_hold $iterm] < $shift_target} {
                lappend short $iterm
            }
        }
        if {![llength $short]} break
        foreach iterm $short {
            if {$iterm ni $pins} {
                lappend pins $iterm
                dict set counts $iterm 0
            }
            set index [dict get $counts $iterm]
            set name shift_hold_${eco_name}_[lsearch -exact $pins $iterm]_$index
            lappend edited [[$iterm getNet] getName] ${name}_net
            pad_pin $iterm $master $name
            dict incr counts $iterm
        }
        estimate_parasitics -placement
        spef_without $build_dir/$eco_from.spef $build_dir/${eco_name}_shift.spef $edited
        foreach corner $eco_corners {
            read_spef -corner $corner $build_dir/${eco_name}_shift.spef
        }
    }
    set left [dict values $::shift_left]

    set channel [open $build_dir/${eco_name}_shift.txt w]
    set report [open $build_dir/${eco_name}_shift.rpt w]
    puts $report "from $eco_from, on its extracted parasitics, scan shift mode (three corners in one session)"
    puts $report "before: $before"
    puts $report "scan pins padded [llength $pins] (under $shift_floor ps, or padded and still under $shift_target ps), other endpoints under $shift_floor ps [llength $left]"
    foreach iterm $pins {
        set count [dict get $counts $iterm]
        set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        puts $channel [list $count [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
        puts $report [format "  %s: %d delay buffers (%s), then %.1f ps" $pin_name $count $shift_pad_master [pin_hold $iterm]]
    }
    foreach text $left {
        puts $report "  left: $text"
    }
    if {[llength $pins]} {
        puts $report "after, with placement estimates for the changed nets: [shift_figures]"
    }
    close $channel
    close $report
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
    read_db $build_dir/$eco_from.odb
    set_parasitic_model

    # parasitics before the SDC's clock arrivals, and again after its set_load
    foreach corner $eco_corners {
        read_spef -corner $corner $build_dir/$eco_from.spef
    }
    set ::clock_tree_built 1
    read_checked_sdc flow/rpe/rpe_func.sdc
    set_propagated_clock [all_clocks]
    foreach corner $eco_corners {
        read_spef -corner $corner $build_dir/$eco_from.spef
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

    # boxes of a wire's M1 and M2 shapes, vias down to them included
    proc low_shapes {wire} {
        set paths [odb::dbWirePathItr]
        set path [odb::dbWirePath]
        set segment [odb::dbWirePathShape]
        set boxes {}
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $segment]} {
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
                if {$layer <= 2} {
                    lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                }
            }
        }
        return $boxes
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

    # Port registers against sign-off's reference, the mean clock arrival of
    # all the clock's registers, at each corner: ::clock_arrival gives each
    # register's latency, midway between early and late, per corner of this
    # session. A port register later than the mean by more than the bar less
    # 3 ps, at any corner, is hung from the input of its leaf buffer, one
    # stage up the tree, where the arrival there keeps it within that band at
    # every corner. The latest go first, at most eight registers join one net,
    # and a register right below a clock gate stays. The global-route stage
    # left the axi_wvalid register 47 ps late at SS below a leaf buffer that
    # gave it 45 ps; on the routed layout of the same flow it and six
    # neighbours lay 48.8 to 51.5 ps late below four leaf buffers fed from
    # one net, while the next latest registers lay within 41 ps. Only the
    # moved registers' nets are rerouted, so the others keep the latency that
    # the extracted layout gives them.
    proc port_clock_offsets {corners} {
        lassign [::clock_arrival::measure clk] name pins means
        set ::clock_means $means
        set offsets [dict create]
        dict for {pin times} $pins {
            dict for {corner time} $times {
                dict set offsets [sta::get_full_name $pin] $corner \
                    [sta::time_sta_ui [expr {$time - [dict get $means $corner]}]]
            }
        }
        return $offsets
    }
    proc vertex_offsets {pin corners} {
        set means $::clock_means
        set times [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] clk]
        set offsets [dict create]
        foreach corner $corners {
            dict set offsets $corner [format %.1f [sta::time_sta_ui [expr {[dict get $times $corner] - [dict get $means $corner]}]]]
        }
        return $offsets
    }
    set clock_margin 3.0
    set clock_band [expr {$::port_skew_fraction * [get_property [get_clocks clk] period] - $clock_margin}]
    set port_clock_pins {}
    dict for {interface entry} [port_registers] {
        lassign $entry clock registers
        if {$clock ne "clk"} continue
        foreach cell $registers {
            lappend port_clock_pins [get_full_name [get_pins -of_objects $cell -filter "is_clock == 1"]]
        }
    }
    set offsets [port_clock_offsets $eco_corners]
    set clock_moves {}
    set clock_left {}
    set joined [dict create]
    set late_pins {}
    foreach pin $port_clock_pins {
        set late [tcl::mathfunc::max {*}[dict values [dict get $offsets $pin]]]
        if {$late > $clock_band} {
            lappend late_pins [list $pin $late]
        }
    }
    foreach entry [lsort -real -decreasing -index 1 $late_pins] {
        lassign $entry pin late
        set clock_pin [get_pins $pin]
        set driver [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]
        set leaf [get_cells -of_objects $driver]
        if {![string match BUF* [get_property $leaf ref_name]]} {
            lappend clock_left [format "%s %.1f ps late, below %s" $pin $late [get_full_name $leaf]]
            continue
        }
        set leaf_input [get_pins -of_objects $leaf -filter "direction == input"]
        set upper [sta::sta_to_db_net [get_nets -of_objects $leaf_input]]
        set above [vertex_offsets $leaf_input $eco_corners]
        set values [dict values $above]
        if {[tcl::mathfunc::max {*}$values] > $clock_band || [tcl::mathfunc::min {*}$values] < -$clock_band
            || [dict exists $joined [$upper getName]] && [dict get $joined [$upper getName]] >= 8} {
            lappend clock_left [format "%s %.1f ps late, input of %s at %s" $pin $late [get_full_name $leaf] $above]
            continue
        }
        set iterm [sta::sta_to_db_pin $clock_pin]
        dict incr joined [$upper getName]
        lappend clock_moves [list $iterm $upper [format "%s %.1f ps late, to the input of %s at %s" $pin $late [get_full_name $leaf] $above]]
    }
    foreach move $clock_moves {
        lassign $move iterm upper text
        $iterm disconnect
        $iterm connect $upper
        puts "ECO clock: $text"
    }
    foreach text $clock_left {
        puts "ECO clock, left: $text"
    }

    # Hold buffers that setup needs back. Hold repair of an earlier stage or
    # round may have buffered a port input's trunk for endpoints whose hold
    # slack has since grown: on the first round's layout, hold20309 and
    # hold20310 sat on axi_wready ahead of every load and added 67 ps at SS
    # to the six setup misses into axi_wdata, while the hold slack through
    # them read +41 ps at FF. A hold buffer on a path under the setup margin
    # at SS is tried out: its loads join its input net, and it goes if the
    # worst hold slack through those loads stays at the hold margin or more
    # at every corner; else the loads return. The joined net has no
    # parasitics until it is routed, so the try reads less wire delay than
    # the routed net will have, which errs on the side of hold. One buffer
    # is tried at a time, since two can share a path.
    proc worst_hold_through {pins corner} {
        set paths [find_timing_paths -through $pins -path_delay min -scenes $corner -group_path_count 1 -sort_by_slack]
        if {![llength $paths]} {
            return {}
        }
        return [sta::time_sta_ui [[lindex $paths 0] slack]]
    }
    # The repairs aim 3 ps above the met rule's hold floor below, for the
    # routed wires of the nets that they change.
    set hold_margin 10.0
    set setup_margin 10.0
    set candidates {}
    foreach path_end [find_timing_paths -path_delay max -scenes SS -group_path_count 1000 -endpoint_path_count 1 \
            -slack_max $setup_margin -sort_by_slack] {
        foreach pin [[$path_end path] pins] {
            set cell [get_cells -quiet -of_objects $pin]
            if {$cell eq ""} continue
            set cell_name [get_full_name $cell]
            if {[string match hold* $cell_name] && [string match BUF* [get_property $cell ref_name]]
                && $cell_name ni $candidates} {
                lappend candidates $cell_name
            }
        }
    }
    set recovered {}
    set hold_kept {}
    foreach name $candidates {
        set inst [$block findInst $name]
        set input [[$inst findITerm A] getNet]
        set output [[$inst findITerm Y] getNet]
        if {[llength [$output getBTerms]]} {
            lappend hold_kept "$name drives a port"
            puts "ECO hold buffer kept: $name drives a port"
            continue
        }
        set loads {}
        foreach iterm [$output getITerms] {
            if {[$iterm getInst] ne $inst} {
                lappend loads $iterm
            }
        }
        set load_pins [lmap iterm $loads {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $input
        }
        set keep 0
        set text ""
        foreach corner $eco_corners {
            set slack [worst_hold_through $load_pins $corner]
            if {$slack eq ""} continue
            append text [format " %s hold %.1f ps" $corner $slack]
            if {$slack < $hold_margin} {
                set keep 1
            }
        }
        if {$keep} {
            foreach iterm $loads {
                $iterm disconnect
                $iterm connect $output
            }
            lappend hold_kept "$name, without it$text"
            puts "ECO hold buffer kept: $name, without it$text"
            continue
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        lappend recovered "$name, without it$text"
        puts "ECO hold buffer removed: $name, without it$text"
    }

    # The shift step's delay buffers, in front of the scan pins that it found
    # under the floor in shift mode
    set shift_pads {}
    set channel [open $build_dir/${eco_name}_shift.txt]
    set shift_lines [split [string trim [read $channel]] "\n"]
    close $channel
    set pad_master [[ord::get_db] findMaster $shift_pad_master]
    set pad_index 0
    foreach line $shift_lines {
        if {$line eq ""} continue
        lassign $line count inst_name term_name
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL" || [$inst findITerm $term_name] eq "NULL"} {
            error "ECO: the shift step named $inst_name/$term_name, which is not in $eco_from.odb"
        }
        set iterm [$inst findITerm $term_name]
        for {set index 0} {$index < $count} {incr index} {
            pad_pin $iterm $pad_master shift_hold_${eco_name}_${pad_index}_$index
        }
        lappend shift_pads "$inst_name/$term_name: $count"
        incr pad_index
    }

    # Placement estimates under the extracted parasitics, so that a net which
    # the repairs change or create is estimated again from its pins' places,
    # where without them it would be timed with no wire at all (EST-0027).
    # The extracted parasitics then replace the estimates of every net that
    # the layout holds. In the second round on the second closure run's
    # layout, the repair without estimates left SS setup at +1.5 ps, and the
    # routed result read -9.4 ps, on a path through a buffer that the round's
    # slew repair had inserted. The estimates come after the clock step's and
    # the hold buffer step's edits, since the repairs stop on edits made after
    # them (EST-0104, inconsistent parasitics state). A net whose pins those
    # edits changed keeps its estimate, since its extracted parasitics lack
    # the new pins' wire: on the fourth closure run, four port registers hung
    # one stage up the tree joined a clock net that was timed with its old
    # wire until it was rerouted.
    estimate_parasitics -placement
    set edited {}
    foreach net [$block getNets] {
        if {![$net isSpecial] && [dict exists $old_pins [$net getName]]
                && [dict get $old_pins [$net getName]] ne [net_pins $net]} {
            lappend edited [$net getName]
        }
    }
    set estimated [spef_without $build_dir/$eco_from.spef $build_dir/${eco_name}_edited.spef $edited]
    puts "ECO: nets with new pins [llength $edited], estimated in place of their extracted parasitics $estimated"
    foreach corner $eco_corners {
        read_spef -corner $corner $build_dir/${eco_name}_edited.spef
    }

    set before [eco_figures]
    puts "before: $before"

    # A round whose layout already meets what it repairs, by met_margin or
    # more, repairs nothing: setup and hold at every corner of this session
    # on the extracted parasitics, no slew or capacitance limit broken, no
    # port register clock moved or left late, no hold buffer removed and no
    # scan pin under the shift step's floor. Its
    # route step then finds no net without wires and keeps the database as it
    # is. On the third closure run, the second round's extraction matched
    # sign-off's worst setup slack to 0.1 ps, so a margin of 1 ps covers the
    # difference between the two extractions. Hold keeps 6 ps on top of that
    # at every corner, because flat timing of the block inside a top reads
    # hold up to 6 ps worse than the block alone.
    set met_margin 1.0
    set hold_target 6.0
    set unmet {}
    foreach corner $eco_corners {
        foreach {check min_max floor} [list setup max $met_margin hold min [expr {$hold_target + $met_margin}]] {
            set slack [worst_slack $corner $min_max]
            if {$slack < $floor} {
                lappend unmet "$check $corner $slack ps"
            }
        }
    }
    foreach {limit count} [list slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count]] {
        if {$count} {
            lappend unmet "$count $limit violations"
        }
    }
    if {[llength $clock_moves] || [llength $clock_left]} {
        lappend unmet "port register clocks late"
    }
    if {[llength $recovered]} {
        lappend unmet "hold buffers removed"
    }
    if {[llength $shift_pads]} {
        lappend unmet "[llength $shift_pads] scan pins under $shift_floor ps of hold in shift mode"
    }
    set moving {}
    set touched [dict create]
    set covering 0
    set clock_covering 0
    set repaired $before
    set inserted 0
    set resized 0
    set swapped 0
    if {![llength $unmet]} {
        puts "ECO: met at the start, nothing repaired"
    } else {
        puts "ECO: to repair: [join $unmet {, }]"
        # slew
        repair_design -slew_margin 20

        # setup, by sizing and Vt swap. Buffer removal crashes the resizer on a
        # routed database (stitchTrees). The margin leaves room for the new wires
        # of the nets that the step reroutes, which these parasitics don't hold;
        # at 5 ps the four-round layout was repaired to +5.8 ps.
        repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -skip_gate_cloning -max_utilization 70

        # hold at every corner
        repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -max_utilization 70 -max_buffer_percent 10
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
        # Clock nets keep their wires. Their M1 and M2 shapes are placement
        # blockages while the new and resized cells are legalized, so that no
        # clock net is rerouted for its shapes over a cell. On the fourth
        # closure run 59 clock nets were rerouted so, one sink's clock wire
        # grew from 4.9 to 9.3 ps, and hold at FF fell from +10.0 ps after the
        # repair to +4.4 ps routed.
        set clock_blockages {}
        foreach net [$block getNets] {
            if {[$net isSpecial] || [$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
            foreach box [low_shapes [$net getWire]] {
                lappend clock_blockages [odb::dbBlockage_create $block {*}$box]
            }
        }
        detailed_placement
        foreach blockage $clock_blockages {
            odb::dbBlockage_destroy $blockage
        }
        dict for {name status} $old_status {
            set inst [$block findInst $name]
            if {$inst ne "NULL"} {
                $inst setPlacementStatus $status
            }
        }
        check_placement -verbose -report_file_name $build_dir/${eco_name}_check.rpt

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
        set covering 0
        set clock_covering 0
        foreach net [$block getNets] {
            if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
            set wire [$net getWire]
            if {$wire eq "NULL"} continue
            set hit 0
            foreach shape [low_shapes $wire] {
                lassign $shape x1 y1 x2 y2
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
                if {$hit} break
            }
            if {$hit} {
                dict set touched [$net getName] 1
                incr covering
                if {[$net getSigType] eq "CLOCK"} {
                    incr clock_covering
                }
            }
        }
        puts "nets over new or moved cells: $covering, clock nets among them $clock_covering"

        foreach name [dict keys $touched] {
            set wire [[$block findNet $name] getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }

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

        # Guides for the nets that lost their wires. The router reads every other
        # net's wires as routed.
        global_route -congestion_report_file $build_dir/${eco_name}_congestion.rpt -verbose
    }

    set report [open $build_dir/${eco_name}_repair.rpt w]
    puts $report "port registers hung one stage up the clock tree [llength $clock_moves], late ones left [llength $clock_left]"
    foreach move $clock_moves {
        puts $report "  [lindex $move 2]"
    }
    foreach text $clock_left {
        puts $report "  left: $text"
    }
    puts $report "hold buffers on setup paths under the margin [llength $candidates], removed [llength $recovered]"
    foreach text $recovered {
        puts $report "  removed: $text"
    }
    foreach text $hold_kept {
        puts $report "  kept: $text"
    }
    puts $report "scan pins given delay buffers for shift-mode hold [llength $shift_pads]"
    foreach text $shift_pads {
        puts $report "  $text"
    }
    puts $report "before: $before"
    if {[llength $unmet]} {
        puts $report "to repair: [join $unmet {, }]"
    } else {
        puts $report "met at the start (setup by $met_margin ps, hold by [expr {$hold_target + $met_margin}] ps): nothing repaired, nothing rerouted"
    }
    puts $report "repaired, on the old parasitics: $repaired"
    puts $report "cells inserted $inserted, resized $resized, Vt swapped $swapped, legalized [llength $moving]"
    puts $report "nets to reroute [dict size $touched], $covering of them for their shapes over new or moved cells (clock nets $clock_covering)"
    close $report
    save_stage ${eco_name}_repaired
    exit
}

# Route step. The nets that the repair changed lost their wires there and
# have new guides. ECO_ROUTE_SCOPE names what else loses its wires:
#
# kept: nothing else. Every other net keeps its wires, which the router reads
# as routed and rips up only where one of its markers calls for it. The
# router runs its own pin access on the whole block, since new and resized
# cells have none. A try that stops on a pin without an access point
# (DRT-1231) hands the pin to the next try (ECO_ROUTE_DROP, one pin a line),
# whose net then loses its wires too, along with every net of the pin's cell
# when the named net had none left to lose. Such stops came in the router's
# second or third iteration, about an hour in, on pins of cells that the
# repair had not touched: on scan enable pins while those nets kept their
# wires (four-round layout), and on a D and an SI pin of flops while every
# scan enable net was routed anew with the changed nets (the clean builds of
# the fifth closure run's flow). Rerouting every scan enable net therefore
# did not prevent the stops, and the kept-wire try no longer does it.
#
# guides: every signal net loses its wires and keeps its guides, the
# global-route stage's and those that the repair's incremental global route
# gave the changed nets, so the router routes the whole block as the route
# stage did, on the same guides. This is the first full reroute.
#
# all: the last resort. Every signal net loses its wires and is routed again
# from fresh global routes with the global-route stage's layer adjustments.
read_db $build_dir/${eco_name}_repaired.odb
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock M4-$max_signal_layer
set block [ord::get_db_block]
set scope $::env(ECO_ROUTE_SCOPE)

# A repair that changed nothing leaves every net of two or more pins its
# wires: the database is the round's result as it stands, and the router
# does not run.
set unwired 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL"
            && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr unwired
    }
}
if {!$unwired} {
    set channel [open $build_dir/${eco_name}_repair.rpt]
    set repair_lines [read $channel]
    close $channel
    set report [open $build_dir/$eco_name.rpt w]
    puts -nonewline $report $repair_lines
    puts $report "routing: every net keeps its wires, the router did not run"
    close $report
    puts "ECO: every net keeps its wires, nothing to route"
    save_stage $eco_name
    exit
}

if {$scope eq "kept"} {
    # pins that stopped earlier tries
    set given_up {}
    set channel [open $::env(ECO_ROUTE_DROP)]
    set drop_pins [split [string trim [read $channel]] "\n"]
    close $channel
    foreach pin_name $drop_pins {
        set pin_name [string trim $pin_name]
        if {$pin_name eq ""} continue
        set plain [string map {\\ ""} $pin_name]
        set iterm NULL
        set nets {}
        if {[regexp {^(.*)/([^/]+)$} $pin_name -> inst_name term_name]} {
            foreach candidate [list $inst_name [string map {\\ ""} $inst_name]] {
                set inst [$block findInst $candidate]
                if {$inst ne "NULL"} {
                    set iterm [$inst findITerm $term_name]
                    break
                }
            }
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                set nets [list [$iterm getNet]]
            }
        } else {
            set bterm [$block findBTerm $plain]
            if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
                set nets [list [$bterm getNet]]
            }
        }
        if {![llength $nets]} {
            error "ECO: DRT-1231 named $pin_name, which has no net in [set eco_name]_repaired.odb"
        }
        if {[[lindex $nets 0] getWire] eq "NULL" && $iterm ne "NULL"} {
            foreach other [[$iterm getInst] getITerms] {
                set net [$other getNet]
                if {$net ne "NULL" && ![$net isSpecial] && $net ni $nets} {
                    lappend nets $net
                }
            }
        }
        foreach net $nets {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                lappend given_up "[$net getName] (for $plain)"
            }
        }
    }
    puts "ECO: try $::env(ECO_ROUTE_TRY), wires given up after DRT-1231: [llength $given_up]"
} elseif {$scope eq "guides"} {
    # Every net that the router is to route needs guides; a net without them
    # stops this scope, and the last resort follows.
    set unguided {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {![llength [$net getGuides]]} {
            lappend unguided [$net getName]
        }
    }
    if {[llength $unguided]} {
        error "ECO: [llength $unguided] nets have no guides, such as [lrange $unguided 0 4]"
    }
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "ECO: every signal net is routed again on its guides"
} elseif {$scope eq "all"} {
    # as the global-route stage sets them
    set_global_routing_layer_adjustment M2 0.6
    set_global_routing_layer_adjustment M3 0.4
    set_global_routing_layer_adjustment M4 0.2
    set_global_routing_layer_adjustment M5-$max_signal_layer 0.1
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    # The global router routes only nets without wires, so it runs after them.
    global_route -congestion_iterations 100 -congestion_report_file $build_dir/${eco_name}_all_congestion.rpt -verbose
    puts "ECO: every signal net is routed again"
} else {
    error "ECO_ROUTE_SCOPE is kept, guides or all, not '$scope'"
}

set rerouted 0
set kept [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        incr rerouted
    } else {
        dict set kept [$net getName] [list [$wire length] [$wire count]]
    }
}
puts "ECO: [dict size $kept] nets keep their wires, $rerouted nets to route"

detailed_route -output_drc $build_dir/${eco_name}_drc.rpt -drc_report_iter_step 10 -verbose 1
set violations [detailed_route_num_drvs]
# The routed database is written at once and becomes the stage's result only
# once the checks below pass. One try on the four-round layout ended with
# exit status 1 right after the router's post-processing, without a message
# in its log, and its routing was lost.
write_db $build_dir/$eco_name.odb.partial
puts "ECO: routed, $violations violations"
if {![design_is_routed -verbose]} {
    error "nets left unrouted"
}

# kept nets whose wires the router changed, by the size of their wire data
set changed 0
dict for {name length} $kept {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL" || [list [$wire length] [$wire count]] ne $length} {
        incr changed
    }
}

set channel [open $build_dir/${eco_name}_repair.rpt]
set repair_lines [read $channel]
close $channel
set report [open $build_dir/$eco_name.rpt w]
puts -nonewline $report $repair_lines
if {$scope eq "kept"} {
    puts $report "routing scope kept, try $::env(ECO_ROUTE_TRY): nets routed $rerouted, nets with kept wires [dict size $kept], of which the router changed $changed"
    puts $report "wires given up after DRT-1231 on earlier tries [llength $given_up]"
    foreach text $given_up {
        puts $report "  $text"
    }
} else {
    set channel [open $::env(ECO_ROUTE_DROP)]
    set stops [string trim [read $channel]]
    close $channel
    if {$scope eq "guides"} {
        set how "on the guides"
    } else {
        set how "from fresh global routes, after the routing on the guides failed"
    }
    puts $report "routing scope $scope, every signal net routed again $how, after kept-wire tries stopped on DRT-1231 at: [join [split $stops \n] {, }]"
    puts $report "nets routed $rerouted, nets with kept wires [dict size $kept], of which the router changed $changed"
}
puts $report "router violations $violations"
close $report
if {$violations} {
    error "$violations routing violations after the ECO, see $build_dir/${eco_name}_drc.rpt"
}

file rename -force $build_dir/$eco_name.odb.partial $build_dir/$eco_name.odb
