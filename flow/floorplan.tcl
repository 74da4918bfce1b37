source flow/setup.tcl
source flow/settings.tcl

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN_TOP)
read_constraints $::env(FUNC_SDC)
check_constrained
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(PNR_DONT_USE)

set block [ord::get_db_block]
set site_width 0.054
set row_height 0.270

proc box_of {box} {
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc master_area {master} {
    return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# CORE SIZE
# The outline was set at RTL freeze so that the synthesized cells plus macros filled 54% of the
# core. Flops are counted as their scan twins, since the swap below turns each DFFHQN into an SDFH.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    if {[regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> drive flavour]} {
        set master [[ord::get_db] findMaster SDFHx${drive}_$flavour]
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
}
set rows $core_rows
set sites $core_sites
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set start [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "cells %.0f um2 as scan flops, macros %.0f um2, %.2f%% of the core" \
          $cell_area $macro_area [expr {100 * $start}]]
puts [format "core %.3f x %.3f um (%d rows of %d sites), die %.3f x %.3f um" \
          $core_width $core_height $rows $sites \
          [expr {$core_width + 2 * $core_margin}] [expr {$core_height + 2 * $core_margin}]]
if {abs($start - $utilization) > $utilization_drift} {
    stage_error [format "the netlist fills %.1f%% of the frozen core, against %.0f%%" \
                     [expr {100 * $start}] [expr {100 * $utilization}]]
}

initialize_floorplan -rows $rows -sites $sites -core_space $core_margin -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
align_tracks

set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_right [um [$core xMax]]
set core_top [um [$core yMax]]

# MACRO ROW
# The SRAM pins lie on one long edge. Each macro stands upright under the north core edge,
# mirrored (MX, pins west) or turned (R180, pins east) so that its clock, address and control
# pins come to the south end, next to the logic band. Backs abut with a small gap.
proc macro_of {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        stage_error "$pattern names [llength $found] macros"
    }
    return [lindex $found 0]
}

set macro_row {
    u_k_sram_a.* R180 channel
    u_k_sram_b.* MX   channel
    u_q_sram.*   MX   back
    u_v_sram_a.* R180 channel
    u_v_sram_b.* MX   back
    u_o_sram_lo.* R180 channel
    u_o_sram_hi.* MX  none
}
set row_width 0.0
set channel_widths $macro_channels
foreach {pattern orientation after} $macro_row {
    set inst [macro_of $pattern]
    set row_width [expr {$row_width + [um [[$inst getMaster] getWidth]]}]
    if {$after eq "channel"} {
        set channel_widths [lassign $channel_widths channel_width]
        set row_width [expr {$row_width + $channel_width}]
    } elseif {$after eq "back"} {
        set row_width [expr {$row_width + $macro_back_gap}]
    }
}

# The ring input strip holds the input FIFO, so it takes the larger share of what the row leaves.
set strips [expr {$core_width - $row_width}]
set west_strip [expr {$site_width * round($strips * $west_strip_share / $site_width)}]
if {$west_strip < $least_strip || $strips - $west_strip < $least_strip} {
    stage_error [format "the macro row (%.1f um) leaves %.1f um for the ring strips" $row_width $strips]
}
puts [format "macro row %.2f um, ring input strip %.2f um, ring output strip %.2f um" \
          $row_width $west_strip [expr {$strips - $west_strip}]]

# The SRAM pins on M4 stand two tracks apart, and the router reaches them only on the tracks.
# Each macro moves by less than a track pitch, down or up, to put its pins there.
set m4_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
proc put_pins_on_tracks {inst direction} {
    set pin NULL
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getSigType] eq "SIGNAL"} {
            set pin $term
            break
        }
    }
    set box [$pin getBBox]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set shift ""
    foreach track $::m4_tracks {
        if {$direction < 0 && $track <= $pin_y} {
            set shift [expr {$track - $pin_y}]
        } elseif {$direction > 0 && $track >= $pin_y} {
            set shift [expr {$track - $pin_y}]
            break
        }
    }
    if {$shift eq ""} {
        stage_error "no M4 track for the pins of [$inst getName]"
    }
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y + $shift}]
}

set x [expr {$core_left + $west_strip}]
set channels {}
set row_edges {}
set before strip
set channel_widths $macro_channels
foreach {pattern orientation after} $macro_row {
    set inst [macro_of $pattern]
    set master [$inst getMaster]
    set width [um [$master getWidth]]
    set height [um [$master getHeight]]
    place_macro -macro_name [$inst getName] -location [list $x [expr {$core_top - $height}]] \
        -orientation $orientation -exact
    put_pins_on_tracks $inst -1
    $inst setPlacementStatus FIRM
    if {$before ne "back"} {
        lappend row_edges [expr {$x - $macro_halo}]
    }
    if {$after ne "back"} {
        lappend row_edges [expr {$x + $width + $macro_halo}]
    }
    set before $after
    set x [expr {$x + $width}]
    if {$after eq "channel"} {
        set channel_widths [lassign $channel_widths channel_width]
        lappend channels [list $x [expr {$core_top - $height}] [expr {$x + $channel_width}] $core_top]
        set x [expr {$x + $channel_width}]
    } elseif {$after eq "back"} {
        set x [expr {$x + $macro_back_gap}]
    }
}

# SUPPLY GRID ESTIMATE
# Static drop from a cell to the M9 straps where the logic is densest, taken as five times its
# average at the workload. Each line is loaded evenly and fed from both ends, and each stack carries the
# current of the area that it serves. Resistances are the kit's, stacks single-cut up to M5 and
# four cuts a layer from M5 to M8.
set supply 0.7
set amps_per_um2 [expr {$peak_watts_per_um2 / $supply}]
set rail_amps [expr {$amps_per_um2 * 2 * $row_height}]
set m5_amps [expr {$amps_per_um2 * $m5_strap_pitch}]
set m8_amps [expr {$amps_per_um2 * $m8_strap_pitch}]

# Both nets' M9 straps cross every SRAM and its halo.
set narrowest 1e9
foreach {pattern orientation after} $macro_row {
    set narrowest [expr {min($narrowest, [um [[[macro_of $pattern] getMaster] getWidth]])}]
}
set reach [expr {$narrowest + 2 * $macro_halo - $strap_width}]
set strap_pitch [expr {2 * $row_height * floor($reach / (2 * $row_height))}]
set strap_offset 0.0

set drops [dict create \
    rail     [expr {$rail_amps * 1.268 / $rail_width * $m5_strap_pitch ** 2 / 8}] \
    M1-M5    [expr {$rail_amps * $m5_strap_pitch * (3 * 17.2 + 11.8)}] \
    M5       [expr {$m5_amps * 0.463 / $m5_strap_width * $m8_strap_pitch ** 2 / 8}] \
    M5-M8    [expr {$m5_amps * $m8_strap_pitch * (11.8 + 8.2 + 8.2) / $stack_rows}] \
    M8       [expr {$m8_amps * 0.401 / $strap_width * $strap_pitch ** 2 / 8}]]
set total 0.0
dict for {part volts} $drops {
    puts [format "drop in %-6s %.2f mV" $part [expr {1000 * $volts}]]
    set total [expr {$total + $volts}]
}
puts [format "M5 pitch %.2f um, M8 pitch %.2f um, M9 pitch %.2f um: %.2f mV, %.2f%% of the supply" \
          $m5_strap_pitch $m8_strap_pitch $strap_pitch [expr {1000 * $total}] [expr {100 * $total / $supply}]]
if {$total > $grid_drop_share * 0.02 * $supply} {
    stage_error "the supply grid's estimated drop exceeds its share of the 2% budget"
}

# REGISTER FILE
# It sits on the south core edge under the join of the V and O pairs, between softmax and
# merge, with its pins facing west into the logic band. It is narrower than the strap pitch,
# so it is centred on a pair of M9 straps.
set register_file [macro_of u_stat_rf.*]
set v_back [macro_of u_v_sram_b.*]
set rf_width [um [[$register_file getMaster] getWidth]]
set first_strap [expr {$core_left + $strap_offset}]
set pair_middle [expr {$strap_width * 1.5}]
set straps [expr {round(([um [[$v_back getBBox] xMax]] - $first_strap - $pair_middle) / $strap_pitch)}]
set rf_centre [expr {$first_strap + $straps * $strap_pitch + $pair_middle}]
set rf_x [expr {$site_width * round(($rf_centre - $rf_width / 2) / $site_width)}]
place_macro -macro_name [$register_file getName] -location [list $rf_x $core_bottom] -orientation R0 -exact
put_pins_on_tracks $register_file 1
$register_file setPlacementStatus FIRM

# ROWS, TAPS AND CHANNEL MOUTHS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# A channel narrower than least_channel_rows keeps no rows: the stretch between its halos holds
# no spare group and barely a tap, and the channel serves its SRAM's wires alone.
if {[info exists least_channel_rows]} {
    foreach box $channels {
        lassign $box left bottom right top
        if {$right - $left >= $least_channel_rows} {
            continue
        }
        set removed 0
        foreach row [$block getRows] {
            lassign [box_of [$row getBBox]] row_left row_bottom row_right row_top
            if {$row_left >= $left && $row_right <= $right && $row_bottom >= $bottom} {
                odb::dbRow_destroy $row
                incr removed
            }
        }
        foreach inst [$block getInsts] {
            lassign [box_of [$inst getBBox]] inst_left inst_bottom inst_right inst_top
            if {[$inst getMaster] ne "NULL" && ![[$inst getMaster] isBlock] &&
                $inst_left >= $left && $inst_right <= $right && $inst_bottom >= $bottom} {
                odb::dbInst_destroy $inst
            }
        }
        puts [format "channel at x %.2f um (%.2f um wide): %d rows taken out" $left [expr {$right - $left}] $removed]
    }
}

# The channels carry every SRAM bus into the logic band. Global placement keeps their
# mouths free for the wires that turn there, and legalization may still use them.
foreach box $channels {
    lassign $box left bottom right top
    create_blockage -region [list $left [expr {$bottom - $channel_mouth / 2}] \
                                  $right [expr {$bottom + $channel_mouth / 2}]] -soft
}

# PINS
proc span_of {pattern} {
    set box [[macro_of $pattern] getBBox]
    return [list [um [$box xMin]] [um [$box xMax]]]
}
proc ports_named {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_name $port]
        }
    }
    return $names
}

set die_centre [expr {($core_left + $core_right) / 2}]
place_pin -pin_name clk -layer M5 -location [list $die_centre 0] -force_to_die_boundary

lassign [span_of u_k_sram_b.*] - q_left
lassign [span_of u_q_sram.*] - q_right
set_io_pin_constraint -pin_names [ports_named {host_in_*}] -region bottom:$q_left-$q_right

lassign [span_of u_o_sram_lo.*] o_left
lassign [span_of u_o_sram_hi.*] - o_right
set_io_pin_constraint -pin_names [ports_named {host_out_*}] -region bottom:$o_left-$o_right

set test_half [expr {$test_pin_span / 2}]
set_io_pin_constraint -pin_names [ports_named {rst_n scan_*}] \
    -region bottom:[expr {$die_centre - $test_half}]-[expr {$die_centre + $test_half}]

# RING PINS
# Every ring input pin on the west edge faces, at the same height and on the same M4 track, the
# ring output pin on the east edge that joins it in the neighbouring instance. Abutted instances
# then meet with straight wires, and so does an instance mirrored about the vertical axis in a
# folded ring. From south to north: credit, valid, type and data, each in bit order.
set ring_inputs {}
foreach group {credit valid type data} {
    lappend ring_inputs {*}[lsort -dictionary [ports_named ring_in_${group}*]]
}
set ring_outputs [lmap name $ring_inputs {string map {ring_in_ ring_out_} $name}]
if {[lsort $ring_inputs] ne [lsort [ports_named ring_in_*]] ||
    [lsort $ring_outputs] ne [lsort [ports_named ring_out_*]]} {
    stage_error "the ring ports do not pair up as ring_in_* and ring_out_*"
}

set dbu [$block getDbUnitsPerMicron]
set track_step [expr {[lindex $m4_tracks 1] - [lindex $m4_tracks 0]}]
set pin_step [expr {round($ring_pin_pitch * $dbu)}]
if {$pin_step % $track_step} {
    stage_error "the ring pin pitch $ring_pin_pitch um is no whole number of M4 tracks"
}
set span [expr {([llength $ring_inputs] - 1) * $pin_step}]

# The group starts on the first track above the register file and its halo. Centred on the band
# under the SRAM row, it sent half the ring output wires over the register file, and global
# route overflowed on M6 beside its pins.
set floor [expr {round(([um [[$register_file getBBox] yMax]] + $macro_halo) * $dbu)}]
set first ""
foreach track $m4_tracks {
    if {$track >= $floor} {
        set first $track
        break
    }
}
if {$first eq "" || [um [expr {$first + $span}]] > $core_top} {
    stage_error [format "the ring pins span %.2f um, more than the edge above the register file" [um $span]]
}
puts [format "ring pins at y %.3f to %.3f um, %.3f um apart" [um $first] [um [expr {$first + $span}]] $ring_pin_pitch]

lassign $ring_pin_size pin_length pin_width
set die [$block getDieArea]
set west_x [expr {[um [$die xMin]] + $pin_length / 2}]
set east_x [expr {[um [$die xMax]] - $pin_length / 2}]
set y $first
set ring_plan {}
foreach input $ring_inputs output $ring_outputs {
    place_pin -pin_name $input -layer M4 -location [list $west_x [um $y]] -pin_size $ring_pin_size -force_to_die_boundary
    place_pin -pin_name $output -layer M4 -location [list $east_x [um $y]] -pin_size $ring_pin_size -force_to_die_boundary
    lappend ring_plan $input [$die xMin] $y $output [expr {[$die xMax] - round($pin_length * $dbu)}] $y
    incr y $pin_step
}

# Each ring pin is fixed where the plan puts it, and place_pins must leave it there.
proc ring_pin_shape {name} {
    set pin [lindex [[$::block findBTerm $name] getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    return [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$pin getPlacementStatus]]
}

set half_width [expr {round($pin_width * $dbu / 2)}]
set length [expr {round($pin_length * $dbu)}]
set ring_shapes {}
foreach {name left centre} $ring_plan {
    set shape [ring_pin_shape $name]
    set planned [list M4 $left [expr {$centre - $half_width}] [expr {$left + $length}] [expr {$centre + $half_width}]]
    if {[lrange $shape 0 4] ne $planned} {
        stage_error "$name has the shape [lrange $shape 0 4], not the planned $planned"
    }
    dict set ring_shapes $name $shape
}

# A level that takes the place of an earlier layout in the top keeps that layout's pins, read from
# its LEF view. The other pins follow the netlist, so they would move with a new one.
if {[info exists frozen_pins_lef]} {
    set lef [open $frozen_pins_lef]
    set pin ""
    set frozen 0
    while {[gets $lef line] >= 0} {
        if {[regexp {^  PIN (\S+)$} $line -> name]} {
            set pin $name
            set layer ""
        } elseif {[regexp {^\s+LAYER (\S+) ;} $line -> name]} {
            set layer $name
        } elseif {$pin ne "" && [regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x1 y1 x2 y2]} {
            set port [$block findBTerm $pin]
            if {$port ne "NULL" && [$port getSigType] eq "SIGNAL" && ![llength [$port getBPins]]} {
                place_pin -pin_name $pin -layer $layer -location [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]] \
                    -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]] -force_to_die_boundary
                [lindex [$port getBPins] 0] setPlacementStatus PLACED
                incr frozen
            }
            set pin ""
        }
    }
    close $lef
    foreach port [$block getBTerms] {
        if {[$port getSigType] eq "SIGNAL" && ![llength [$port getBPins]]} {
            stage_error "[$port getName] has no pin in $frozen_pins_lef"
        }
    }
    puts "$frozen pins placed as in $frozen_pins_lef"
} else {
    place_pins -hor_layers M4 -ver_layers M5
}

dict for {name shape} $ring_shapes {
    if {[ring_pin_shape $name] ne $shape} {
        stage_error "place_pins moved the ring pin $name from $shape to [ring_pin_shape $name]"
    }
}

# POWER GRID
source flow/pdn.tcl

# SCAN FLOPS
source flow/scan_swap.tcl

# SPARE CELLS
if {[info exists spare_cell_pitch]} {
    source flow/spare_cells.tcl
}

# CHECKS
source flow/macro_check.tcl

write_db $::env(FLOORPLAN_ODB)
write_def $::env(FLOORPLAN_DEF)
