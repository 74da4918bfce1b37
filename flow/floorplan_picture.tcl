read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# UNITS
# Synthesis flattens the design, so only registers keep their unit in the name. Logic cells
# (named _N_ by synthesis) take their unit from the registers around them below, and the cells
# that the layout flow added (clock tree, repair buffers, tie cells) are drawn in one colour.
set units {u_ring u_host u_sched u_qk u_pv u_softmax u_merge u_reset}
set unit [dict create]
set logic {}
set added {}
array set is_added {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
        continue
    }
    set name [$inst getName]
    set prefix [lindex [split $name .] 0]
    if {$prefix in $units} {
        dict set unit $name $prefix
    } elseif {[regexp {^_[0-9]+_$} $name]} {
        lappend logic $name
    } else {
        lappend added $name
        set is_added($name) 1
    }
}
if {[dict size $unit] == 0 || [llength $logic] == 0} {
    error "No unit registers or logic cells found in $::env(PICTURE_DEF)."
}

# CONNECTIONS
set fanout [dict create]
set fanin [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
        continue
    }
    set drivers {}
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [[$iterm getInst] getName]
        } elseif {[$iterm isInputSignal]} {
            lappend sinks [[$iterm getInst] getName]
        }
    }
    foreach driver $drivers {
        dict lappend fanout $driver {*}$sinks
    }
    foreach sink $sinks {
        dict lappend fanin $sink {*}$drivers
    }
}

# Each round gives an open cell the unit held by most of its neighbours that already have one,
# ties going to the earlier unit, so a cell takes the unit of its nearest registers.
proc spread {unit_var graph cells units} {
    upvar $unit_var unit
    set open $cells
    while {[llength $open] > 0} {
        set found [dict create]
        set still {}
        foreach cell $open {
            set votes [dict create]
            if {[dict exists $graph $cell]} {
                foreach other [dict get $graph $cell] {
                    if {[dict exists $unit $other]} {
                        dict incr votes [dict get $unit $other]
                    }
                }
            }
            set best ""
            set most 0
            foreach name $units {
                if {[dict exists $votes $name] && [dict get $votes $name] > $most} {
                    set best $name
                    set most [dict get $votes $name]
                }
            }
            if {$best eq ""} {
                lappend still $cell
            } else {
                dict set found $cell $best
            }
        }
        if {[dict size $found] == 0} {
            break
        }
        set unit [dict merge $unit $found]
        set open $still
    }
    return $open
}

# Nearest registers fed, then nearest registers feeding (SRAM inputs)
set open [spread unit $fanout [concat $logic $added] $units]
set open [spread unit $fanin $open $units]
set lost 0
foreach name $logic {
    if {![dict exists $unit $name]} {
        incr lost
    }
}
puts "Units: [llength $logic] logic cells, $lost of them without a unit, [llength $added] cells added by the layout flow"

# COLOURS
# The GUI draws highlight groups in a fixed palette. Group 13 (brown) stays dark on the black
# background, so the added cells recede behind the units.
set groups {u_ring 0 u_host 1 u_sched 2 u_qk 3 u_softmax 4 u_pv 8 u_merge 12 u_reset 7}
set neutral_group 13
dict for {name cell_unit} $unit {
    if {[info exists is_added($name)]} {
        continue
    }
    gui::highlight_inst $name [dict get $groups $cell_unit]
}
foreach name [concat $added $open] {
    gui::highlight_inst $name $neutral_group
}

# SRAM LABELS
set label_size 14
foreach {name text} {
    u_k_sram_a {K A}
    u_k_sram_b {K B}
    u_q_sram   Q
    u_v_sram_a {V A}
    u_v_sram_b {V B}
    u_o_sram_lo {O low}
    u_o_sram_hi {O high}
} {
    set box [[$block findInst $name.u_macro] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    add_label -position [list $x $y] -anchor center -color black -size $label_size $text
}

# The register file is too narrow for its label, which goes beside it over the cells. Black
# copies a pixel off each side keep it readable there.
set box [[$block findInst u_stat_rf.u_macro] getBBox]
set x [expr {[$box xMax] / $dbu + 1.0}]
set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
foreach {dx dy} {-0.5 0 0.5 0 0 -0.5 0 0.5} {
    add_label -position [list [expr {$x + $dx}] [expr {$y + $dy}]] -anchor {left center} -color black \
        -size $label_size {row statistics}
}
add_label -position [list $x $y] -anchor {left center} -color white -size $label_size {row statistics}

# LEGEND
# Blue and brown text is lighter than the palette's, which is too dark to read on black.
set die [$block getDieArea]
set left [expr {[$die xMin] / $dbu}]
set bottom [expr {[$die yMin] / $dbu}]
set right [expr {[$die xMax] / $dbu}]
set top [expr {[$die yMax] / $dbu}]
set step [expr {($right - $left) / 5.0}]
set legend_size 13
set row 0
foreach {text color} {
    {ring port} #00ff00 {QK engine} #ff00ff softmax #ff0000 {PV engine} #ffa500 merge #ffc0cb
    scheduler #00ffff {host port} #ffff00 reset #6060ff {clock tree and repair} #a0522d
} {
    set x [expr {$left + ($row % 5) * $step}]
    set y [expr {$bottom - 12.0 * (1 + $row / 5)}]
    add_label -position [list $x $y] -anchor {left center} -color $color -size $legend_size $text
    incr row
}

# PICTURE
# Routing, the supply mesh and its pins are hidden, and the signal pins stay with their markers.
set png $::env(PICTURE_PNG)
file delete $png
save_image -area [list [expr {$left - 5}] [expr {$bottom - 30}] [expr {$right + 5}] [expr {$top + 5}]] -width 600 \
    -display_option {{Shape Types/Routing/Segments} false} -display_option {{Shape Types/Routing/Vias} false} \
    -display_option {{Shape Types/Special Routing/Segments} false} \
    -display_option {{Shape Types/Special Routing/Vias} false} \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names false} -display_option {{Misc/Scale bar} false} $png
if {![file exists $png]} {
    error "No picture written to $png."
}
