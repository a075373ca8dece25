# Outline of the final database against the area at the floorplan

source flow/rpe/setup.tcl
source flow/lib/kit.tcl

set final_db $::env(FINAL_DB)
set floorplan_db $::env(FLOORPLAN_DB)
set report [open $::env(REPORT) w]

set failures 0
proc verdict {ok what detail} {
    if {$ok} {
        puts $::report "ok    $what: $detail"
    } else {
        puts $::report "FAIL  $what: $detail"
        incr ::failures
    }
}

proc area_um2 {master} {
    set dbu [[$master getLib] getDbUnitsPerMicron]
    return [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# Cells at the floorplan: the synthesized netlist with scan flops swapped in
# and ABC's buffers removed, which is what placement starts from. Taps and
# macros are counted from the final database below.
proc block_of {path} {
    set database [odb::dbDatabase_create]
    odb::read_db $database $path
    return [[$database getChip] getBlock]
}
set floorplan_cells 0.0
foreach inst [[block_of $floorplan_db] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getName] ne $tap_cell} {
        set floorplan_cells [expr {$floorplan_cells + [area_um2 $master]}]
    }
}

# final database
set block [block_of $final_db]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set core_w [expr {[$core dx] / double($dbu)}]
set core_h [expr {[$core dy] / double($dbu)}]
set core_area [expr {$core_w * $core_h}]

set tap_area 0.0
set macro_area 0.0
set placed_area 0.0
set filler_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [area_um2 $master]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getName] eq $tap_cell} {
        set tap_area [expr {$tap_area + $area}]
    } elseif {[string match FILLER* [$master getName]]} {
        incr filler_count
    } else {
        set placed_area [expr {$placed_area + $area}]
    }
}

puts $report [format "die                 %.3f x %.3f um" $die_width $die_height]
puts $report [format "core                %.3f x %.3f um, %.1f um2" $core_w $core_h $core_area]
puts $report [format "floorplan cells     %.1f um2 (%s: scan flops swapped in, ABC's buffers removed)" $floorplan_cells $floorplan_db]
puts $report [format "final cells         %.1f um2, %d fillers left out" $placed_area $filler_count]
puts $report [format "taps                %.1f um2" $tap_area]
puts $report [format "macros              %.1f um2" $macro_area]

# The outline snaps the width to a site and then the height to a row, so the
# ratio may miss 1.2 by up to one row over the height.
set ratio [expr {$core_h / $core_w}]
verdict [expr {abs($core_h - $aspect_ratio * $core_w) <= $row_height}] "core height $aspect_ratio x width" \
    [format "ratio %.4f, height %.3f um for %.3f um" $ratio $core_h [expr {$aspect_ratio * $core_w}]]
verdict [expr {abs($die_width - $core_w - 2 * $die_margin_x) < 0.001 && abs($die_height - $core_h - 2 * $die_margin_y) < 0.001}] \
    "die margins" [format "%.3f and %.3f um" [expr {($die_width - $core_w) / 2}] [expr {($die_height - $core_h) / 2}]]

set outline_pct [expr {100.0 * ($floorplan_cells + $tap_area + $macro_area) / $core_area}]
verdict [expr {abs($outline_pct - 100 * $target_utilization) <= 1.0}] "utilization at the floorplan 54% +-1" \
    [format "%.2f%%" $outline_pct]
puts $report [format "final utilization   %.2f%% (cells, taps and macros over the core; no bar)" \
    [expr {100.0 * ($placed_area + $tap_area + $macro_area) / $core_area}]]

if {$failures} {
    puts $report "check-outline: FAIL, $failures of 3"
    close $report
    exit 1
}
puts $report "check-outline: PASS"
close $report
