# SPARE CELLS
# A group spans two neighbouring rows and keeps clear of the M5 supply straps as well as of taps
# and blockages, because the straps' via stacks would crowd the pins that a metal change has to
# reach.
set spare_site [[lindex [$block getRows] 0] getSite]
set spare_site_width [$spare_site getWidth]
set spare_row_height [$spare_site getHeight]
set spare_origin [[$block getCoreArea] xMin]

# GROUP CONTENT
# The flop takes the scan flop that most registers of the design use.
set flop_counts {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match SDFH* $name]} {
        dict incr flop_counts $name
    }
}
if {![dict size $flop_counts]} {
    stage_error "no scan flop to size the spare flops by"
}
set spare_flop [lindex [lsort -integer -decreasing -stride 2 -index 1 $flop_counts] 0]

set group_cells [list \
    flop      $spare_flop \
    tie_low   TIELOx1_ASAP7_75t_R \
    tie_high  TIEHIx1_ASAP7_75t_R \
    inv       INVx2_ASAP7_75t_R \
    inv_large INVx4_ASAP7_75t_R \
    buf       BUFx2_ASAP7_75t_R \
    buf_large BUFx4_ASAP7_75t_R \
    nand      NAND2x1_ASAP7_75t_R \
    nor       NOR2x1_ASAP7_75t_R \
    aoi       AOI21x1_ASAP7_75t_R \
    oai       OAI21x1_ASAP7_75t_R \
    xor       XOR2x1_ASAP7_75t_R]

# The widest cells go first, each into the lower or upper row, whichever is shorter so far.
set by_width {}
foreach {role name} $group_cells {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        stage_error "no spare cell master $name"
    }
    lappend by_width [list $role $master [$master getWidth]]
}
set group_rows {{} {}}
set row_widths {0 0}
foreach cell [lsort -integer -decreasing -index 2 $by_width] {
    set row [expr {[lindex $row_widths 0] <= [lindex $row_widths 1] ? 0 : 1}]
    lset group_rows $row [concat [lindex $group_rows $row] [list $cell]]
    lset row_widths $row [expr {[lindex $row_widths $row] + [lindex $cell 2]}]
}
set group_width [tcl::mathfunc::max {*}$row_widths]

# FREE STRETCHES
# Each row loses the spans of placed cells, of blockages and of the M5 straps with a clearance.
set strap_clearance [expr {round(0.1 * [$block getDbUnitsPerMicron])}]
set blocked {}
foreach inst [$block getInsts] {
    if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        dict lappend blocked [$box yMin] [list [$box xMin] [$box xMax]]
    }
}
set covers {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend covers [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach net_name {VDD VSS} {
    foreach wire [[$block findNet $net_name] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
                lappend covers [list [expr {[$box xMin] - $strap_clearance}] [$box yMin] \
                                    [expr {[$box xMax] + $strap_clearance}] [$box yMax]]
            }
        }
    }
}

proc free_spans {x0 x1 spans} {
    set free {}
    set start $x0
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span left right
        if {$left > $start} {
            lappend free [list $start [expr {min($left, $x1)}]]
        }
        set start [expr {max($start, $right)}]
    }
    if {$start < $x1} {
        lappend free [list $start $x1]
    }
    return $free
}

set rows_at {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set spans {}
    if {[dict exists $blocked [$box yMin]]} {
        set spans [dict get $blocked [$box yMin]]
    }
    foreach cover $covers {
        lassign $cover left bottom right top
        if {$bottom < [$box yMax] && $top > [$box yMin] && $left < [$box xMax] && $right > [$box xMin]} {
            lappend spans [list $left $right]
        }
    }
    dict lappend rows_at [$box yMin] [list $row [free_spans [$box xMin] [$box xMax] $spans]]
}

# A stretch is a span free in a row and in the row above it, cut to whole sites, wide enough
# for a group. Stretches are kept by the height of their shared rail.
proc common_spans {first second} {
    set common {}
    foreach a $first {
        foreach b $second {
            set left [expr {max([lindex $a 0], [lindex $b 0])}]
            set right [expr {min([lindex $a 1], [lindex $b 1])}]
            if {$right > $left} {
                lappend common [list $left $right]
            }
        }
    }
    return $common
}

set stretches {}
dict for {y lower_rows} $rows_at {
    set rail [expr {$y + $spare_row_height}]
    if {![dict exists $rows_at $rail]} {
        continue
    }
    foreach lower $lower_rows {
        foreach upper [dict get $rows_at $rail] {
            foreach span [common_spans [lindex $lower 1] [lindex $upper 1]] {
                lassign $span left right
                set left [expr {$spare_origin + $spare_site_width * int(ceil(double($left - $spare_origin) / $spare_site_width))}]
                set right [expr {$spare_origin + $spare_site_width * int(floor(double($right - $spare_origin) / $spare_site_width))}]
                if {$right - $left >= $group_width} {
                    dict lappend stretches $rail [list [lindex $lower 0] [lindex $upper 0] $left $right]
                }
            }
        }
    }
}
if {![dict size $stretches]} {
    stage_error "no free stretch of two rows holds a spare group"
}

# The free place nearest a point, searched outward rail by rail.
proc nearest_spot {x y} {
    set best {}
    set best_distance Inf
    set rails [lsort -real -index 1 [lmap rail [dict keys $::stretches] {list $rail [expr {abs($rail - $y)}]}]]
    foreach pair $rails {
        lassign $pair rail rise
        if {$rise >= $best_distance} {
            break
        }
        foreach stretch [dict get $::stretches $rail] {
            lassign $stretch lower upper left right
            set start [expr {$x - $::group_width / 2}]
            set start [expr {min(max($start, $left), $right - $::group_width)}]
            set start [expr {$::spare_origin + $::spare_site_width * int(round(double($start - $::spare_origin) / $::spare_site_width))}]
            if {$start < $left} {
                incr start $::spare_site_width
            }
            if {$start + $::group_width > $right} {
                continue
            }
            set distance [expr {hypot($start + $::group_width / 2 - $x, $rise)}]
            if {$distance < $best_distance} {
                set best [list $rail $lower $upper $start]
                set best_distance $distance
            }
        }
    }
    return [list $best $best_distance]
}

# A taken spot leaves the rest of its stretch free for other groups.
# Every stretch of a rail that shares a row with the spot's two rows loses the span from start to end.
proc cut_stretches {rail lower upper start end} {
    set kept {}
    foreach stretch [dict get $::stretches $rail] {
        lassign $stretch stretch_lower stretch_upper left right
        set shared [expr {$stretch_lower in [list $lower $upper] || $stretch_upper in [list $lower $upper]}]
        if {!$shared || $right <= $start || $left >= $end} {
            lappend kept $stretch
            continue
        }
        foreach part [list [list $left $start] [list $end $right]] {
            if {[lindex $part 1] - [lindex $part 0] >= $::group_width} {
                lappend kept [list $stretch_lower $stretch_upper {*}$part]
            }
        }
    }
    dict set ::stretches $rail $kept
}

proc take_spot {spot} {
    lassign $spot rail lower upper start
    set end [expr {$start + $::group_width}]
    foreach neighbour [list $rail [expr {$rail - $::spare_row_height}] [expr {$rail + $::spare_row_height}]] {
        if {[dict exists $::stretches $neighbour]} {
            cut_stretches $neighbour $lower $upper $start $end
        }
    }
    lappend ::spots $spot
    lappend ::centres [list [expr {$start + $::group_width / 2}] $rail]
}

# EVEN SPREAD
# The groups start on a triangular lattice, whose points lie in lines 0.866 pitch apart, every
# other line shifted by half a pitch. A point whose nearest free place is more than a quarter
# pitch away lies over a macro or at its edge and is left to the next step.
set dbu [$block getDbUnitsPerMicron]
set spare_pitch [expr {$spare_cell_pitch * $dbu}]
set lattice [$block getCoreArea]
set columns [expr {max(1, round(([$lattice xMax] - [$lattice xMin]) / $spare_pitch))}]
set line_step [expr {$spare_pitch * sqrt(3) / 2}]
set lines [expr {max(1, round(([$lattice yMax] - [$lattice yMin]) / $line_step))}]
set line_step [expr {double([$lattice yMax] - [$lattice yMin]) / $lines}]
set column_step [expr {double([$lattice xMax] - [$lattice xMin]) / $columns}]
set spots {}
set centres {}
for {set line 0} {$line < $lines} {incr line} {
    set y [expr {round([$lattice yMin] + ($line + 0.5) * $line_step)}]
    set shift [expr {$line % 2 ? 0.0 : 0.5}]
    for {set column 0} {$column < $columns + ($line % 2)} {incr column} {
        set x [expr {round([$lattice xMin] + ($column + $shift) * $column_step)}]
        lassign [nearest_spot $x $y] spot distance
        if {[llength $spot] && $distance <= $spare_pitch / 4} {
            take_spot $spot
        }
    }
}
set lattice_groups [llength $spots]

# REACH
# Row points are taken every micron along each row's centre line. Group centres are kept in
# square bins as wide as the reach, so that a point looks only at its own bin and the eight
# around it.
set spare_reach [expr {$spare_cell_reach * $dbu}]
set row_points {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    for {set x [expr {[$box xMin] + $dbu / 2}]} {$x < [$box xMax]} {incr x $dbu} {
        lappend row_points [list $x $y]
    }
}

proc bin_of {x y} {
    return [list [expr {int(floor(double($x) / $::spare_reach))}] [expr {int(floor(double($y) / $::spare_reach))}]]
}

set bins {}
foreach centre $centres {
    dict lappend bins [bin_of {*}$centre] $centre
}

proc nearest_group {x y} {
    lassign [bin_of $x $y] column row
    set nearest Inf
    for {set i -1} {$i <= 1} {incr i} {
        for {set j -1} {$j <= 1} {incr j} {
            set key [list [expr {$column + $i}] [expr {$row + $j}]]
            if {[dict exists $::bins $key]} {
                foreach centre [dict get $::bins $key] {
                    set nearest [expr {min($nearest, hypot($x - [lindex $centre 0], $y - [lindex $centre 1]))}]
                }
            }
        }
    }
    return $nearest
}

set uncovered {}
foreach point $row_points {
    if {[nearest_group {*}$point] > $spare_reach} {
        lappend uncovered $point
    }
}

# Each further group serves the first row point still out of reach, from south-west to north-east.
# It goes to the free place, among those nearest that point and eight points around it, that
# brings the most uncovered points within reach, which draws it away from the edges.
set uncovered [lsort -integer -index 0 $uncovered]
set uncovered [lsort -integer -index 1 $uncovered]
set around [expr {round(0.6 * $spare_reach)}]
while {[llength $uncovered]} {
    lassign [lindex $uncovered 0] x y
    set best {}
    set best_count 0
    foreach {dx dy} [list 0 0 $around 0 -$around 0 0 $around 0 -$around $around $around $around -$around -$around $around -$around -$around] {
        lassign [nearest_spot [expr {$x + $dx}] [expr {$y + $dy}]] spot
        if {![llength $spot]} {
            continue
        }
        lassign $spot rail - - start
        set centre_x [expr {$start + $group_width / 2}]
        if {hypot($centre_x - $x, $rail - $y) > $spare_reach} {
            continue
        }
        set count 0
        foreach point $uncovered {
            if {hypot([lindex $point 0] - $centre_x, [lindex $point 1] - $rail) <= $spare_reach} {
                incr count
            }
        }
        if {$count > $best_count} {
            set best $spot
            set best_count $count
        }
    }
    if {![llength $best]} {
        stage_error [format "no free place for a spare group within reach of (%.2f, %.2f) um" [um $x] [um $y]]
    }
    take_spot $best
    set centre [lindex $centres end]
    dict lappend bins [bin_of {*}$centre] $centre
    set uncovered [lmap point $uncovered {
        if {hypot([lindex $point 0] - [lindex $centre 0], [lindex $point 1] - [lindex $centre 1]) <= $spare_reach} continue
        set point
    }]
}

# GROUPS
# Groups are numbered from south-west to north-east. Gates and tie cells are dont_touch, and so
# are their tie nets. The flop is not, because the tree builder must reconnect its clock pin.
set clock [[$block findBTerm clk] getNet]
set scan_enable [$block findNet scan_en]
if {$clock eq "NULL" || $scan_enable eq "NULL"} {
    stage_error "no clk or scan_en net for the spare flops"
}

set spots [lsort -integer -index 3 $spots]
set spots [lsort -integer -index 0 $spots]
set group 0
foreach spot $spots {
    lassign $spot rail lower upper start
    set cells {}
    foreach row [list $lower $upper] cells_in_row $group_rows {
        set x $start
        foreach cell $cells_in_row {
            lassign $cell role master width
            set inst [odb::dbInst_create $block $master spare_${group}_$role]
            $inst setOrient [$row getOrient]
            $inst setLocation $x [[$row getBBox] yMin]
            $inst setPlacementStatus FIRM
            dict set cells $role $inst
            incr x $width
        }
    }

    set low [odb::dbNet_create $block spare_${group}_low]
    [[dict get $cells tie_low] findITerm L] connect $low
    dict for {role inst} $cells {
        if {$role eq "flop"} {
            continue
        }
        foreach term [$inst getITerms] {
            if {[$term isInputSignal]} {
                $term connect $low
            }
        }
        $inst setDoNotTouch 1
    }

    set flop [dict get $cells flop]
    [$flop findITerm D] connect $low
    [$flop findITerm SE] connect $scan_enable
    [$flop findITerm CLK] connect $clock
    $low setDoNotTouch 1
    incr group
}
global_connect

# SUMMARY
set standard_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
        incr standard_cells
    }
}
set spare_cells [expr {$group * [llength $by_width]}]
set farthest 0.0
foreach point $row_points {
    set farthest [expr {max($farthest, [nearest_group {*}$point])}]
}
puts [format "spare cells: %d groups (%d on the lattice) of %d cells with a %s, %d cells, %.2f%% of %d standard cells" \
          $group $lattice_groups [llength $by_width] $spare_flop $spare_cells \
          [expr {100.0 * $spare_cells / $standard_cells}] $standard_cells]
puts [format "spare cells: every row point within %.2f um of a group centre" [um $farthest]]
