# CLOCK ARRIVALS
# Arrivals are taken midway between the early and the late rising edge, in ps, as the port
# budgets count them.
proc pin_arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return ""
    }
    return [expr {($early + $late) / 2}]
}

proc is_clock_gate {pin} {
    return [string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]
}

proc register_arrivals {corner} {
    set macros {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros [string map {\\ {}} [$inst getName]]
        }
    }
    set found {}
    foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
        if {[get_full_name [get_cells -of_objects $pin]] in $macros || [is_clock_gate $pin]} {
            continue
        }
        set arrival [pin_arrival $pin $corner]
        if {$arrival ne ""} {
            dict set found [get_full_name $pin] $arrival
        }
    }
    return $found
}

proc mean_of {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc mean_register_arrival {corner} {
    return [mean_of [dict values [register_arrivals $corner]]]
}

# A tree buffer is free running when only buffers stand between it and the clock port.
proc is_free_running {inst} {
    while 1 {
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} {
            return 0
        }
        if {[llength [$net getBTerms]]} {
            return 1
        }
        set driver NULL
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq "NULL" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
            return 0
        }
        set inst $driver
    }
}

# {net arrival x y} at the input and the output of every free-running buffer of the tree. A
# tap behind a clock gate would stop the SRAM's clock with the gate's registers.
proc clock_taps {corner} {
    set taps {}
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {![$master isCore] || ![regexp {^BUF} [$master getName]]} {
            continue
        }
        set output [$inst findITerm Y]
        if {[$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK" || ![is_free_running $inst]} {
            continue
        }
        lassign [$inst getLocation] x y
        foreach pin {A Y} {
            set net [[$inst findITerm $pin] getNet]
            set arrival [pin_arrival [get_pins [$inst getName]/$pin] $corner]
            if {$net ne "NULL" && $arrival ne ""} {
                lappend taps $net $arrival $x $y
            }
        }
    }
    return $taps
}

proc macro_clock_terms {} {
    set terms {}
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach term [$inst getITerms] {
            if {[[$term getMTerm] getSigType] eq "CLOCK"} {
                lappend terms $term
            }
        }
    }
    return $terms
}

# SRAM CLOCK TAPS
# Taps ranked by how near their arrival, with the branch's own delay, lands to the target, with a
# cost for the wire from the tap to the SRAM. Each is {net x y}, at the tree buffer that marks it.
# A net that already feeds another SRAM branch is no tap.
proc ranked_taps {taps target pin_x pin_y delay {taken {}}} {
    set ranked {}
    foreach {net arrival x y} $taps {
        if {$net in $taken} {
            continue
        }
        set distance [expr {abs([um $x] - [um $pin_x]) + abs([um $y] - [um $pin_y])}]
        set cost [expr {abs($arrival + $delay - $target) + $::tap_distance_cost * $distance}]
        lappend ranked [list $cost $net $x $y]
    }
    return [lmap entry [lsort -real -index 0 $ranked] {lrange $entry 1 3}]
}

# An SRAM's clock buffer stands beside its tap, so that the tap's net takes one input pin and a
# short wire, and the buffer drives the long wire to the SRAM. A long wire on the tap's net made
# the registers behind that net late.
proc hang_macro_buffer {buffer tap} {
    lassign $tap net x y
    set input [$buffer findITerm A]
    if {[$input getNet] ne "NULL"} {
        $input disconnect
    }
    $input connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}

# On global-route estimates a moved branch is routed again before it is measured.
proc rehang_macro_buffer {buffer tap parasitics} {
    if {$parasitics eq "-global_routing"} {
        global_route -start_incremental
        hang_macro_buffer $buffer $tap
        global_route -end_incremental
    } else {
        hang_macro_buffer $buffer $tap
    }
    estimate_parasitics $parasitics
}

proc macro_clock_lead {pin target} {
    return [expr {$target + $::macro_clock_lead - [pin_arrival $pin ss]}]
}

# The wire to the SRAM is longer than its cost foretells, so each branch (an SRAM clock pin and its
# buffer) that misses its window tries the best-ranked taps in turn, measured on estimated
# parasitics, and keeps the one that brings the pin nearest the aimed lead.
proc tune_macro_clocks {branches trials parasitics} {
    set target [expr {[mean_register_arrival ss] - $::macro_clock_lead}]
    set taps [clock_taps ss]
    foreach {term buffer} $branches {
        set pin [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
        set best [list [[$buffer findITerm A] getNet] {*}[$buffer getLocation]]
        set best_error [expr {abs([macro_clock_lead $pin $target] - $::macro_clock_lead)}]
        if {$best_error <= $::macro_clock_window} {
            continue
        }
        set delay [expr {[pin_arrival $pin ss] - [pin_arrival [get_pins [$buffer getName]/A] ss]}]
        # No branch hangs on an SRAM branch net, its own included, which would close a loop.
        set taken {}
        foreach {other other_buffer} $branches {
            if {$other_buffer ne $buffer} {
                lappend taken [[$other_buffer findITerm A] getNet]
            }
            lappend taken [[$other_buffer findITerm Y] getNet]
        }
        lassign [$term getAvgXY] - pin_x pin_y
        foreach tap [lrange [ranked_taps $taps $target $pin_x $pin_y $delay $taken] 0 [expr {$trials - 1}]] {
            rehang_macro_buffer $buffer $tap $parasitics
            set error [expr {abs([macro_clock_lead $pin $target] - $::macro_clock_lead)}]
            if {$error < $best_error} {
                set best_error $error
                set best $tap
            }
        }
        rehang_macro_buffer $buffer $best $parasitics
        puts [format "%s: on %s, lead %.1f ps" [$buffer getName] [[lindex $best 0] getName] [macro_clock_lead $pin $target]]
    }
}

# Each SRAM clock pin with the buffer that drives it.
proc macro_clock_branches {} {
    set branches {}
    foreach term [macro_clock_terms] {
        foreach other [[$term getNet] getITerms] {
            if {[$other isOutputSignal]} {
                lappend branches $term [$other getInst]
            }
        }
    }
    return $branches
}

# Each SRAM clock pin against the registers that launch into its inputs, at both corners.
proc report_clock_arrivals {file} {
    set out [open $file w]
    foreach corner $::timing_corners {
        set registers [register_arrivals $corner]
        set values [dict values $registers]
        set mean [mean_of $values]
        puts $out [format "corner %s: %d registers, mean %.1f ps, earliest %.1f, latest %.1f" $corner \
                       [llength $values] $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
        puts $out [format "  %-28s %10s %12s %10s %8s" pin arrival launchers launch_ps lead_ps]
        foreach term [macro_clock_terms] {
            set inst [$term getInst]
            set name [$inst getName]
            set pin [get_pins $name/[[$term getMTerm] getName]]
            set inputs {}
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getMTerm] getSigType] ne "CLOCK"} {
                    lappend inputs [get_pins $name/[[$input getMTerm] getName]]
                }
            }
            set launch {}
            foreach start [get_fanin -to $inputs -startpoints_only] {
                set start_name [get_full_name $start]
                if {[dict exists $registers $start_name]} {
                    lappend launch [dict get $registers $start_name]
                }
            }
            set arrival [pin_arrival $pin $corner]
            if {![llength $launch] || $arrival eq ""} {
                puts $out [format "  %-28s %10s" [get_full_name $pin] unclocked]
                continue
            }
            set launch_mean [mean_of $launch]
            puts $out [format "  %-28s %10.1f %12d %10.1f %8.1f" [get_full_name $pin] $arrival [llength $launch] \
                           $launch_mean [expr {$launch_mean - $arrival}]]
        }
    }
    close $out
}

# Hold buffers on SRAM input nets, traced back from each input through the cells that the
# hold repair added.
proc count_macro_hold_buffers {before file} {
    set old [dict create]
    foreach name $before {
        dict set old $name 1
    }
    set added 0
    foreach inst [$::block getInsts] {
        if {![dict exists $old [$inst getName]]} {
            incr added
        }
    }
    set on_macros [dict create]
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach term [$inst getITerms] {
            if {![$term isInputSignal] || [$term getNet] eq "NULL"} {
                continue
            }
            set net [$term getNet]
            while {$net ne "NULL"} {
                set driver NULL
                foreach other [$net getITerms] {
                    if {[$other isOutputSignal]} {
                        set driver [$other getInst]
                    }
                }
                if {$driver eq "NULL" || [dict exists $old [$driver getName]]} {
                    break
                }
                dict set on_macros [$driver getName] [$inst getName]
                set input [$driver findITerm A]
                set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
            }
        }
    }
    set out [open $file w]
    puts $out "cells added by hold repair: $added"
    puts $out "of them on SRAM input nets: [dict size $on_macros]"
    set by_macro {}
    dict for {buffer macro} $on_macros {
        dict incr by_macro $macro
    }
    dict for {macro count} $by_macro {
        puts $out [format "  %-24s %d" $macro $count]
    }
    close $out
}
