# rpe floorplan

source flow/rpe/setup.tcl
source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/lib/bands.tcl
source flow/scripts/scan_swap.tcl

# netlist
foreach lef [cell_lefs] {
    read_lef $lef
}
read_views $synth_corner
read_verilog $build_dir/synth.v
link_design $design

# Scan cells go in before the outline is judged, since they are a fifth larger.
scan_swap

# ABC's speed script buffers for its own load model: 7,312 buffers (534 um2)
# in the synthesized netlist of the changed RTL, which placement's electrical
# and timing repair redo on the placed wires. They go before the outline is
# judged, so the floorplan holds the logic alone.
remove_buffers

read_checked_sdc flow/rpe/rpe_func.sdc

# outline
set core_x $die_margin_x
set core_y $die_margin_y
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

# staging columns, flush with the south core edge
set bands [floorplan_bands]
foreach inst [instances_of_master $staging_macro] {
    set name [$inst getName]
    if {![regexp {^u_(spill|fill)_staging.*bank\\?\[(\d)\\?\]} $name -> side bank]} {
        error "$name: not a staging bank"
    }
    lassign [bank_origin $bands $side $bank] x y
    set orientation [expr {$side eq "spill" ? "R0" : "MY"}]
    place_macro -macro_name $name -location [list [expr {$core_x + $x}] [expr {$core_y + $y}]] \
        -orientation $orientation -exact
}

# tables back to back against the south edge of the center band
set descriptor [instances_of_master $descriptor_macro]
set launch [instances_of_master $launch_macro]
if {[llength $descriptor] != 1 || [llength $launch] != 1} {
    error "expected one descriptor table and one launch table"
}
place_macro -macro_name [$descriptor getName] -orientation R0 -exact \
    -location [list [expr {$core_x + [dict get $bands descriptor_x]}] $core_y]
place_macro -macro_name [$launch getName] -orientation MY -exact \
    -location [list [expr {$core_x + [dict get $bands launch_x]}] $core_y]

set macro_count 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
        incr macro_count
    }
}
if {$macro_count != 10} {
    error "placed $macro_count macros, expected 10"
}

# The strip of rows above each column is under 14 um, which gets no taps.
set column_top [expr {$core_y + [dict get $bands column_top] + $macro_halo}]
set strip_height [expr {$core_y + $core_height - $column_top}]
if {$strip_height > 0 && $strip_height < $min_row_width} {
    foreach side {spill fill} {
        foreach x [dict get $bands ${side}_x] {
            create_blockage -region [list [expr {$core_x + $x - $macro_halo}] $column_top \
                [expr {$core_x + $x + [lindex $staging_size 0] + $macro_halo}] [expr {$core_y + $core_height}]]
        }
    }
}

# Rows are cut at macro halos and blockages, and segments under 14 um beside a
# macro are dropped, since they would get no taps.
tapcell -distance $tap_spacing -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $min_row_width

# pins
set pin_plan [dict create]

proc spread {names edge low high} {
    set count [llength $names]
    set step [expr {$count > 1 ? ($high - $low) / ($count - 1) : 0}]
    set index 0
    foreach name $names {
        dict set ::pin_plan $name [list $edge [expr {$low + $index * $step}]]
        incr index
    }
}

proc centered {names edge center pitch} {
    set half [expr {([llength $names] - 1) * $pitch / 2.0}]
    spread $names $edge [expr {$center - $half}] [expr {$center + $half}]
}

proc bus {name low high} {
    set bits {}
    for {set bit $low} {$bit <= $high} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

proc interleave {first second} {
    set mixed {}
    foreach a $first b $second {
        if {$a ne ""} { lappend mixed $a }
        if {$b ne ""} { lappend mixed $b }
    }
    return $mixed
}

set control_pitch [expr {$control_pin_tracks * 0.048}]
set lane_margin 4.5
set bank_height [lindex $staging_size 1]

# west edge: lane b of spill and fill data at the height of bank b
for {set lane 0} {$lane < 4} {incr lane} {
    set low [expr {$core_y + [lindex [bank_origin $bands spill $lane] 1] + $lane_margin}]
    set high [expr {$low + $bank_height - 2 * $lane_margin}]
    set bits [interleave [bus spill_data [expr {64 * $lane}] [expr {64 * $lane + 63}]] \
        [bus fill_data [expr {64 * $lane}] [expr {64 * $lane + 63}]]]
    spread $bits west $low $high
}
set lanes_middle [expr {$core_y + [dict get $bands column_top] / 2.0}]
set west_controls [concat spill_valid spill_ready [bus spill_queue 0 1] spill_last \
    fill_valid fill_ready [bus fill_queue 0 1] [bus fill_tag 0 7] fill_last fill_error [bus fill_dwords 0 3]]
centered $west_controls west $lanes_middle $control_pitch
set launch_pins [concat launch_valid launch_ready [bus launch_data 0 63]]
centered $launch_pins west [expr {($column_top + $core_y + $core_height) / 2.0}] $control_pitch

# east edge: lane b of W data, its strobes and R data at the height of bank b
for {set lane 0} {$lane < 4} {incr lane} {
    set low [expr {$core_y + [lindex [bank_origin $bands fill $lane] 1] + $lane_margin}]
    set high [expr {$low + $bank_height - 2 * $lane_margin}]
    set write_bits [concat [bus axi_wdata [expr {64 * $lane}] [expr {64 * $lane + 63}]] \
        [bus axi_wstrb [expr {8 * $lane}] [expr {8 * $lane + 7}]]]
    spread [interleave $write_bits [bus axi_rdata [expr {64 * $lane}] [expr {64 * $lane + 63}]]] east $low $high
}
set data_controls [concat axi_wvalid axi_wready axi_wlast axi_rvalid axi_rready [bus axi_rresp 0 1] axi_rlast]
centered $data_controls east $lanes_middle $control_pitch
set write_address [concat axi_awvalid axi_awready [bus axi_awid 0 5] [bus axi_awaddr 0 47] [bus axi_awlen 0 7]]
centered $write_address east [expr {$core_y + $bank_height}] $control_pitch
set read_address [concat axi_arvalid axi_arready [bus axi_araddr 0 47] [bus axi_arlen 0 7]]
centered $read_address east [expr {$core_y + 3 * $bank_height}] $control_pitch
set write_response [concat axi_bvalid axi_bready [bus axi_bid 0 5] [bus axi_bresp 0 1]]
centered $write_response east [expr {($column_top + $core_y + $core_height) / 2.0}] $control_pitch

# north edge: APB over the center band, clocks and resets beside it, one scan pair over each chain's strip
set center_x [expr {$core_x + [dict get $bands center_low] + $center_band_width / 2.0}]
set apb_pins [concat apb_psel apb_penable apb_pwrite [bus apb_paddr 0 11] [bus apb_pwdata 0 31] \
    [bus apb_pstrb 0 3] [bus apb_prdata 0 31] apb_pready apb_pslverr apb_irq]
centered $apb_pins north $center_x $control_pitch
set apb_half [expr {[llength $apb_pins] * $control_pitch / 2.0}]
centered {test_mode scan_en rst_n clk} north [expr {$center_x - $apb_half - 1.0}] $control_pitch
centered {pclk presetn scan_in[7] scan_out[7]} north [expr {$center_x + $apb_half + 1.0}] $control_pitch
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set strip_center [expr {$core_x + ($chain + 0.5) * $core_width / $core_chains}]
    centered [list "scan_in\[$chain\]" "scan_out\[$chain\]"] north $strip_center $control_pitch
}

# Pins go on their layer's tracks, pushed apart where groups meet.
set min_separation [expr {$control_pin_tracks * 0.048}]
set placed_pins 0
foreach edge {west east north} {
    set layer [expr {$edge eq "north" ? $north_pin_layer : $side_pin_layer}]
    set pins {}
    dict for {name plan} $pin_plan {
        lassign $plan pin_edge position
        if {$pin_edge eq $edge} { lappend pins [list $name $position] }
    }
    set last -1e9
    foreach pin [lsort -real -index 1 $pins] {
        lassign $pin name position
        set position [expr {max($position, $last + $min_separation)}]
        set position [expr {0.012 + ceil(($position - 0.012) / 0.048 - 1e-6) * 0.048}]
        set last $position
        switch $edge {
            west { set location [list 0 $position]; set size {0.24 0.024} }
            east { set location [list $die_width $position]; set size {0.24 0.024} }
            north { set location [list $position $die_height]; set size {0.024 0.24} }
        }
        if {$position > ($edge eq "north" ? $die_width : $die_height) - 0.5} {
            error "$edge edge is full at $name"
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        incr placed_pins
    }
}
set port_count [llength [[ord::get_db_block] getBTerms]]
if {$placed_pins != $port_count} {
    error "placed $placed_pins pins of $port_count ports"
}

# power grid
source flow/rpe/pdn.tcl

# reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
set report [open $build_dir/floorplan.rpt w]
puts $report [format "die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]
puts $report [format "cells %.1f um2, macros %.1f um2, utilization %.2f%%" $cell_area $macro_area $utilization]
puts $report "staging: [dict get $bands columns] column(s) of [dict get $bands banks_per_column] banks each"
close $report
puts [format "utilization %.2f%%" $utilization]

save_stage floorplan
