# Floorplan and scan checks on the rpe databases

set setup [expr {[info exists ::env(RPE_SETUP)] ? $::env(RPE_SETUP) : "flow/rpe/setup.tcl"}]
source $setup
source flow/lib/bands.tcl
source flow/scripts/scan_swap.tcl
source flow/lib/bumps.tcl

set failures 0
proc verdict {ok what detail} {
    if {$ok} {
        puts "ok    $what"
    } else {
        puts "FAIL  $what: $detail"
        incr ::failures
    }
}

proc open_database {path} {
    set database [odb::dbDatabase_create]
    odb::read_db $database $path
    return [[$database getChip] getBlock]
}

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

proc near {a b {tolerance 0.01}} {
    return [expr {abs($a - $b) <= $tolerance}]
}

proc masters_in {block pattern} {
    set found {}
    foreach inst [$block getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} { lappend found $inst }
    }
    return $found
}

set floorplan [open_database $build_dir/floorplan.odb]
set placed [open_database $build_dir/place.odb]
set dbu [$floorplan getDbUnitsPerMicron]
set bands [floorplan_bands]

# routing layers in the settings
set layer_order {M1 M2 M3 M4 M5 M6 M7 M8 M9}
set top_signal [lsearch $layer_order $max_signal_layer]
verdict [expr {$top_signal >= 0 && $top_signal <= 6 && [lsearch $layer_order $min_signal_layer] >= 0}] \
    "signal layers within M1-M7" "signal layers are $min_signal_layer-$max_signal_layer"
verdict [expr {$side_pin_layer in [lrange $layer_order 0 6] && $north_pin_layer in [lrange $layer_order 0 6]}] \
    "pin layers within M1-M7" "pins on $side_pin_layer and $north_pin_layer"

# outline
set core [$floorplan getCoreArea]
set die [$floorplan getDieArea]
set core_w [um [$core dx]]
set core_h [um [$core dy]]
verdict [expr {[near $core_w $core_width] && [near $core_h $core_height]}] "core as set" \
    [format "core %.3f x %.3f um, settings %.3f x %.3f" $core_w $core_h $core_width $core_height]
verdict [expr {abs($core_h / $core_w / $aspect_ratio - 1) < 0.005}] "core height 1.2 x width" \
    [format "ratio %.4f" [expr {$core_h / $core_w}]]
verdict [expr {abs([$die dy] / double([$die dx]) / $aspect_ratio - 1) < 0.01}] "die height 1.2 x width" \
    [format "ratio %.4f" [expr {[$die dy] / double([$die dx])}]]

# utilization at the floorplan: cells, taps and macros over the core
set used 0.0
foreach inst [$floorplan getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / ($core_w * $core_h)}]

# The outline was derived at freeze from the areas that outline.tcl records.
set channel [open flow/rpe/outline.tcl]
set outline_text [read $channel]
close $channel
if {[regexp {cells ([0-9.]+) um2 with scan flops, taps about ([0-9.]+) um2, macros ([0-9.]+) um2} $outline_text \
        -> frozen_cells frozen_taps frozen_macros]} {
    set frozen_utilization [expr {100.0 * ($frozen_cells + $frozen_taps + $frozen_macros) / ($core_w * $core_h)}]
    verdict [expr {abs($frozen_utilization - 100 * $target_utilization) <= 1.0}] "outline at 54% +-1 of the frozen RTL" \
        [format "%.2f%%; rederive the outline (make outline bumps)" $frozen_utilization]
} else {
    verdict 0 "outline at 54% +-1 of the frozen RTL" "no recorded areas in flow/rpe/outline.tcl"
}

# RTL changed after freeze fills the frozen outline further. A miss here is
# open, not failed, only while signoff/pending lists it under utilization.
set listed 0
set channel [open signoff/pending]
foreach line [split [read $channel] "\n"] {
    if {[regexp {^utilization\s} $line]} { set listed 1 }
}
close $channel
set what "utilization 54% +-1 at the floorplan"
set detail [format "%.2f%%" $utilization]
if {abs($utilization - 100 * $target_utilization) <= 1.0} {
    verdict 1 $what $detail
} elseif {$listed} {
    puts "OPEN  $what: $detail, listed in signoff/pending"
} else {
    verdict 0 $what "$detail; rederive the outline before freeze, or list the miss in signoff/pending after it"
}

# macros
set core_x [um [$core xMin]]
set core_y [um [$core yMin]]
lassign $staging_size bank_width bank_height
set banks [masters_in $placed $staging_macro]
verdict [expr {[llength $banks] == 8}] "eight staging banks" "found [llength $banks]"
set bank_rows [dict create]
foreach inst $banks {
    set name [$inst getName]
    if {![regexp {^u_(spill|fill)_staging.*bank\\?\[(\d)\\?\]} $name -> side bank]} {
        verdict 0 "staging bank names" "$name"
        continue
    }
    lassign [bank_origin $bands $side $bank] x y
    set box [$inst getBBox]
    set want [expr {$side eq "spill" ? "R0" : "MY"}]
    verdict [expr {[$inst getOrient] eq $want}] "$side bank $bank orientation $want" "[$inst getOrient]"
    verdict [expr {[near [um [$box xMin]] [expr {$core_x + $x}]] && [near [um [$box yMin]] [expr {$core_y + $y}]]}] \
        "$side bank $bank in its column" [format "at (%.3f, %.3f), planned (%.3f, %.3f)" \
        [um [$box xMin]] [um [$box yMin]] [expr {$core_x + $x}] [expr {$core_y + $y}]]
    dict set bank_rows $side $bank [um [$box yMin]]
    verdict [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$side bank $bank fixed" [$inst getPlacementStatus]
}
for {set bank 0} {$bank < 4} {incr bank} {
    if {[dict exists $bank_rows spill $bank] && [dict exists $bank_rows fill $bank]} {
        verdict [near [dict get $bank_rows spill $bank] [dict get $bank_rows fill $bank]] "bank $bank level on both columns" \
            "spill at [dict get $bank_rows spill $bank], fill at [dict get $bank_rows fill $bank]"
    }
}
set descriptor [masters_in $placed $descriptor_macro]
set launch [masters_in $placed $launch_macro]
if {[llength $descriptor] == 1 && [llength $launch] == 1} {
    set descriptor_box [$descriptor getBBox]
    set launch_box [$launch getBBox]
    verdict [expr {[$descriptor getOrient] eq "R0" && [$launch getOrient] eq "MY"}] "tables R0 and MY" \
        "[$descriptor getOrient] and [$launch getOrient]"
    verdict [expr {[$descriptor_box xMax] == [$launch_box xMin]}] "tables back to back" \
        [format "descriptor ends at %.3f, launch starts at %.3f" [um [$descriptor_box xMax]] [um [$launch_box xMin]]]
    verdict [expr {[near [um [$descriptor_box yMin]] $core_y] && [near [um [$launch_box yMin]] $core_y]}] \
        "tables on the south core edge" "not at y = $core_y"
} else {
    verdict 0 "one descriptor table and one launch table" "found [llength $descriptor] and [llength $launch]"
}

# halos and keep-outs
set macro_boxes {}
foreach inst [$floorplan getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set halo [expr {round($macro_halo * $dbu)}]
        lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
set in_halo 0
set short 0
foreach row [$floorplan getRows] {
    set box [$row getBBox]
    if {[$box dx] < $min_row_width * $dbu} { incr short }
    foreach halo $macro_boxes {
        lassign $halo x1 y1 x2 y2
        if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} { incr in_halo }
    }
}
verdict [expr {$in_halo == 0}] "no rows inside the 2 um macro halos" "$in_halo rows overlap a halo"
verdict [expr {$short == 0}] "no row segments under 14 um" "$short short segments"
set strip [expr {$core_y + $core_h - ($core_y + [dict get $bands column_top] + $macro_halo)}]
if {$strip > 0 && $strip < $min_row_width} {
    set covered 0
    foreach side {spill fill} {
        foreach x [dict get $bands ${side}_x] {
            set column_x [expr {$core_x + $x}]
            foreach blockage [$floorplan getBlockages] {
                set box [$blockage getBBox]
                if {[um [$box xMin]] <= $column_x - $macro_halo + 0.01 && [um [$box xMax]] >= $column_x + $bank_width + $macro_halo - 0.01
                    && [um [$box yMax]] >= $core_y + $core_h - 0.01} { incr covered; break }
            }
        }
    }
    verdict [expr {$covered == 2 * [dict get $bands columns]}] "blockage over the strip above each column" "$covered covered"
}

# pin sides by prefix, and data lanes at their banks' heights
set misplaced {}
set off_lane {}
foreach bterm [$placed getBTerms] {
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {![llength $pins]} { lappend misplaced "$name unplaced"; continue }
    set box [[lindex $pins 0] getBBox]
    if {[$box xMin] <= [$die xMin]} {
        set side west
    } elseif {[$box xMax] >= [$die xMax]} {
        set side east
    } elseif {[$box yMax] >= [$die yMax]} {
        set side north
    } else {
        set side south
    }
    switch -glob $name {
        spill_* - fill_* - launch_* { set want west }
        axi_* { set want east }
        default { set want north }
    }
    if {$side ne $want} { lappend misplaced "$name on the $side edge" }
    if {[regexp {^(spill_data|fill_data|axi_wdata|axi_rdata)\[(\d+)\]$} $name -> bus bit]} {
        set lane [expr {$bit / 64}]
        set bank_y [expr {$core_y + [lindex [bank_origin $bands spill $lane] 1]}]
        set pin_y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
        if {$pin_y < $bank_y || $pin_y > $bank_y + $bank_height} { lappend off_lane "$name at $pin_y" }
    }
}
verdict [expr {![llength $misplaced]}] "pin sides by prefix" [join [lrange $misplaced 0 9] ", "]
verdict [expr {![llength $off_lane]}] "data lanes at their banks' heights" [join [lrange $off_lane 0 9] ", "]

# scan: every flop swapped
set plain {}
foreach inst [$placed getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDF|DHL|DLL)} $master] && $master ne $scan_cell} { lappend plain "[$inst getName] ($master)" }
}
verdict [expr {![llength $plain]}] "no flop without scan" [join [lrange $plain 0 9] ", "]

# scan: chains from scan_in to scan_out, through buffers
proc scan_loads {net} {
    set found {}
    set nets [list $net]
    for {set depth 0} {$depth < 6 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port [$bterm getName]] }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set pin [[$iterm getMTerm] getName]
                if {[[$inst getMaster] getName] eq $::scan_cell && $pin eq "SI"} {
                    lappend found [list flop $inst]
                } elseif {[regexp {^BUF} [[$inst getMaster] getName]]} {
                    lappend next [[$inst findITerm Y] getNet]
                }
            }
        }
        set nets $next
    }
    return $found
}

set flops [masters_in $placed $scan_cell]
set seen [dict create]
set lengths {}
set chain_problems {}
for {set chain 0} {$chain <= $core_chains} {incr chain} {
    set net [[$placed findBTerm "scan_in\[$chain\]"] getNet]
    set want [expr {$chain < $core_chains ? "clk" : "pclk"}]
    set length 0
    set last ""
    while {1} {
        set loads [scan_loads $net]
        set ports [lsearch -all -inline -index 0 $loads port]
        set next [lsearch -all -inline -index 0 $loads flop]
        if {[llength $ports] == 1 && ![llength $next]} {
            if {[lindex $ports 0 1] ne "scan_out\[$chain\]"} { lappend chain_problems "chain $chain ends at [lindex $ports 0 1]" }
            break
        }
        if {[llength $next] != 1} {
            lappend chain_problems "chain $chain breaks after $length flops ([llength $next] scan inputs follow)"
            break
        }
        set flop [lindex $next 0 1]
        if {[dict exists $seen $flop]} { lappend chain_problems "chain $chain loops at [$flop getName]"; break }
        dict set seen $flop $chain
        set root [clock_root [$flop findITerm CLK]]
        if {$root ne $want} { lappend chain_problems "chain $chain holds [$flop getName] on $root" }
        incr length
        set last $flop
        set net [[$flop findITerm QN] getNet]
    }
    if {$last ne "" && [string match *first_stage* [$last getName]]} {
        lappend chain_problems "chain $chain ends on the synchronizer stage [$last getName]"
    }
    lappend lengths $length
}
verdict [expr {![llength $chain_problems]}] "eight chains, seven on clk and one on pclk" [join [lrange $chain_problems 0 9] ", "]
verdict [expr {[dict size $seen] == [llength $flops]}] "every scan flop on a chain" "[dict size $seen] of [llength $flops]"
set core_lengths [lrange $lengths 0 [expr {$core_chains - 1}]]
set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
verdict [expr {$spread <= 2}] "clk chains balanced" "lengths $core_lengths"
puts "chain lengths: $lengths"

# taps: every placed cell within 30 um of a tap along both of its wells
set taps [dict create]
foreach inst [masters_in $placed TAPCELL*] {
    set box [$inst getBBox]
    dict lappend taps [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
}
set row_height_dbu [expr {round($row_height * $dbu)}]
proc tap_within {taps row_y x limit} {
    if {![dict exists $taps $row_y]} { return 0 }
    foreach tap_x [dict get $taps $row_y] {
        if {abs($tap_x - $x) <= $limit} { return 1 }
    }
    return 0
}
set limit [expr {$max_tap_distance * $dbu}]
set far {}
foreach inst [$placed getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    set y [$box yMin]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set above [expr {[tap_within $taps $y $x $limit] || [tap_within $taps [expr {$y + $row_height_dbu}] $x $limit]}]
    set below [expr {[tap_within $taps $y $x $limit] || [tap_within $taps [expr {$y - $row_height_dbu}] $x $limit]}]
    if {!$above || !$below} { lappend far [$inst getName] }
}
verdict [expr {![llength $far]}] "every cell within 30 um of a tap on both wells" "[llength $far] cells, such as [lrange $far 0 4]"

# committed bump map and sign-off feed points still match the outline and the mesh
set bumps [read_bump_map flow/rpe/bumps.csv]
set outside {}
foreach bump $bumps {
    lassign $bump x y net pad
    if {$x - $pad / 2 < 0 || $y - $pad / 2 < 0 || $x + $pad / 2 > [um [$die xMax]] || $y + $pad / 2 > [um [$die yMax]]} {
        lappend outside "$net at ($x, $y)"
    }
}
verdict [expr {![llength $outside]}] "bump pads on the die" "[join $outside {, }]; rerun make bumps"
set channel [open signoff/rpe_bumps.toml]
set committed [read $channel]
close $channel
set stale 0
if {[catch {bump_sources $bumps $placed} fresh]} {
    verdict 0 "bump feed points on the mesh" $fresh
} else {
    foreach net {VDD VSS} {
        foreach point [dict get $fresh $net] {
            lassign $point x y
            if {[string first "\[\"M9\", $x, $y\]" $committed] < 0} { incr stale }
        }
    }
    verdict [expr {$stale == 0}] "sign-off feed points match the mesh" "$stale points differ; rerun make bumps"
}

if {$failures} {
    error "$failures floorplan or scan checks failed"
}
puts "all floorplan and scan checks passed"
