# NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails climb by single-cut stacks to M5 straps, which meet M8 straps, which meet M9. The rails
# in the channels between SRAMs end at the halos, so every rail needs a feed within a few
# microns wherever it lies: the M5 straps give that at any position.
define_pdn_grid -name core -voltage_domains CORE -pins [lindex $supply_layers end] -starts_with GROUND
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch [expr {2 * $row_height}] -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
    -pitch $m5_strap_pitch -offset [expr {$m5_strap_pitch / 2}]
add_pdn_stripe -grid core -layer M8 -width $strap_width -spacing $strap_width \
    -pitch $m8_strap_pitch -offset [expr {$m8_strap_pitch / 2}]
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_width \
    -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M5} -cut_pitch $stack_cut_pitch -max_columns $stack_columns
# A stack sized to the whole M8 strap leaves M7 pads wider than the 0.64 um that the DRC deck
# allows, and V6 cuts closer than its 45 nm.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.34 0.08} -max_rows $stack_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# M5 straps cross the macros' M4 supply pins and meet the M8 straps above. The core's straps
# stop at half the row halo, so that the first rail beside a macro still meets them.
define_pdn_grid -name macros -macro -default -voltage_domains CORE -halo [expr {$macro_halo / 2}]
add_pdn_stripe -grid macros -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
    -pitch $macro_strap_pitch -offset [expr {$macro_strap_pitch / 2}]
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch {0.34 0.08} -max_rows $macro_stack_rows

pdngen

# ROW END STRAPS
# Rows stop at every macro halo and at the core edges, and a rail end up to a pitch from the
# nearest M5 strap carries the current of its end cells alone (a clock buffer beside the register
# file saw 21 mV). Each row end that has no strap of its own within a micron gets a VDD and VSS
# pair just inside it, with the same stacks that the grid gives its own straps.
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set m5 [$tech findLayer M5]

proc supply_boxes {layer_name} {
    set boxes {}
    foreach net_name {VDD VSS} {
        foreach wire [[$::block findNet $net_name] getSWires] {
            foreach box [$wire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} {
                    lappend boxes [list $net_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
    return $boxes
}

# Via stacks of the grid's own straps serve as templates: their vias and the metal patches that
# the grid tool adds for minimum area and rectangular shapes.
set vias_at [dict create]
set patches {}
foreach wire [[$block findNet VDD] getSWires] {
    foreach box [$wire getWires] {
        if {[$box isVia]} {
            set via [expr {[$box getBlockVia] ne "NULL" ? [$box getBlockVia] : [$box getTechVia]}]
            dict lappend vias_at [$box getViaXY] [list [[$via getBottomLayer] getName] $via]
        } elseif {[$box getWireShapeType] eq "DRCFILL"} {
            lappend patches [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
set rail_stack {}
set strap_stack {}
dict for {xy vias} $vias_at {
    set vias [lsort -index 0 $vias]
    set bottoms [lmap pair $vias {lindex $pair 0}]
    set kind [expr {$bottoms eq {M1 M2 M3 M4} ? "rail_stack" : $bottoms eq {M5 M6 M7} ? "strap_stack" : ""}]
    if {$kind eq "" || [llength [set $kind]]} {
        continue
    }
    lassign $xy x y
    set template [lmap pair $vias {list via [lindex $pair 1]}]
    foreach patch $patches {
        lassign $patch layer x0 y0 x1 y1
        if {$x0 <= $x && $x1 >= $x && $y0 <= $y && $y1 >= $y} {
            lappend template [list patch $layer [expr {$x0 - $x}] [expr {$y0 - $y}] [expr {$x1 - $x}] [expr {$y1 - $y}]]
        }
    }
    set $kind $template
}
if {![llength $rail_stack] || ![llength $strap_stack]} {
    stage_error "no via stack of the grid to copy"
}

proc put_stack {wire template x y} {
    foreach part $template {
        if {[lindex $part 0] eq "via"} {
            odb::dbSBox_create $wire [lindex $part 1] $x $y STRIPE
        } else {
            lassign $part - layer x0 y0 x1 y1
            odb::dbSBox_create $wire $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}] DRCFILL
        }
    }
}

set row_ends [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_ends [list [$box xMin] 1] [$box yMin] [$box yMax]
    dict lappend row_ends [list [$box xMax] -1] [$box yMin] [$box yMax]
}
set m5_boxes [supply_boxes M5]
set rails [supply_boxes M1]
set m8_straps [supply_boxes M8]
set width [expr {round($m5_strap_width * $dbu)}]
set step [expr {round(($m5_strap_width + $m5_strap_spacing) * $dbu)}]
set clearance [expr {round(0.1 * $dbu)}]
set reach [expr {round(1.0 * $dbu)}]
set end_straps 0
dict for {key spans} $row_ends {
    lassign $key end direction
    set spans [lsort -integer $spans]
    set bottom [lindex $spans 0]
    set top [lindex $spans end]

    # A strap over the rails near the end already feeds it.
    set fed 0
    foreach box $m5_boxes {
        lassign $box net_name x0 y0 x1 y1
        set inside [expr {$direction > 0 ? $x0 >= $end && $x0 < $end + $reach : $x1 <= $end && $x1 > $end - $reach}]
        if {$inside && $y0 < $top && $y1 > $bottom} {
            set fed 1
        }
    }
    if {$fed} {
        continue
    }

    # Step inward from the end until the pair clears every other M5 supply wire.
    set offset [expr {round(0.05 * $dbu)}]
    while 1 {
        set near [expr {$direction > 0 ? $end + $offset : $end - $offset - $width - $step}]
        set far [expr {$near + $width + $step}]
        set clear 1
        foreach box $m5_boxes {
            lassign $box net_name x0 y0 x1 y1
            if {$x1 + $clearance > $near && $x0 - $clearance < $far && $y0 < $top && $y1 > $bottom} {
                set clear 0
            }
        }
        if {$clear} {
            break
        }
        incr offset [expr {round(0.054 * $dbu)}]
    }

    set x0 $near
    foreach net_name {VDD VSS} {
        set net [$block findNet $net_name]
        set wire [odb::dbSWire_create $net ROUTED]
        odb::dbSBox_create $wire $m5 $x0 $bottom [expr {$x0 + $width}] $top STRIPE
        set centre [expr {$x0 + $width / 2}]
        foreach box $rails {
            lassign $box rail_net rx0 ry0 rx1 ry1
            if {$rail_net eq $net_name && $rx0 <= $centre && $rx1 >= $centre && $ry0 >= $bottom && $ry1 <= $top} {
                put_stack $wire $rail_stack $centre [expr {($ry0 + $ry1) / 2}]
            }
        }
        foreach box $m8_straps {
            lassign $box strap_net sx0 sy0 sx1 sy1
            set middle [expr {($sy0 + $sy1) / 2}]
            if {$strap_net eq $net_name && $sx0 <= $centre && $sx1 >= $centre && $middle > $bottom && $middle < $top} {
                put_stack $wire $strap_stack $centre $middle
            }
        }
        set x0 [expr {$x0 + $step}]
    }
    incr end_straps
}
puts "$end_straps row ends with a strap pair of their own"

# V1 KEEP-OUT
# The DRC deck asks 30 nm corner to corner between V1 cuts whose M2 ends less than 5 nm past them,
# a rule that the router does not know. A V1 blockage around each stack's cut keeps the cuts of
# signal wires that far away.
set v1_layer [[ord::get_db_tech] findLayer V1]
set v1_reach [expr {round((0.009 + $v1_keepout) * [$block getDbUnitsPerMicron])}]
set v1_blockages 0
foreach net_name {VDD VSS} {
    foreach wire [[$block findNet $net_name] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] || [$box getBlockVia] eq "NULL" || ![string match via1_2_* [[$box getBlockVia] getName]]} {
                continue
            }
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            odb::dbObstruction_create $block $v1_layer [expr {$x - $v1_reach}] [expr {$y - $v1_reach}] \
                [expr {$x + $v1_reach}] [expr {$y + $v1_reach}]
            incr v1_blockages
        }
    }
}
puts "$v1_blockages V1 blockages around the supply stacks"
