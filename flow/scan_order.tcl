# SCAN ORDER
# Chains stitched by location hop between flops of different clock gates and leaves, and the skew
# on such a hop is paid for with hold buffers. Once the tree is built, the chains are stitched
# again in the order of a walk down the tree, so that consecutive flops mostly share a leaf.
set clock_port [$block findBTerm clk]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
    stage_error "no clk port to order the scan chains by"
}

proc is_scan_flop {inst} {
    return [string match SDFH* [[$inst getMaster] getName]]
}

proc flop_point {inst} {
    set box [$inst getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# The clock net that a cell drives, for buffers, inverters and clock gates of the tree.
proc clock_output {inst} {
    if {[[$inst getMaster] isBlock] || [is_scan_flop $inst]} {
        return NULL
    }
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "CLOCK"} {
            return [$term getNet]
        }
    }
    return NULL
}

# Scan flops clocked straight from a net, and the tree nets below it.
proc tree_fanout {net} {
    set flops {}
    set below {}
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            continue
        }
        set inst [$term getInst]
        if {[is_scan_flop $inst] && [[$term getMTerm] getName] eq "CLK"} {
            lappend flops $inst
        } elseif {[set output [clock_output $inst]] ne "NULL"} {
            lappend below $output
        }
    }
    return [list $flops $below]
}

# The scan flops under every tree net, with their centres.
proc gather_tree {net} {
    lassign [tree_fanout $net] flops below
    set points [lmap flop $flops {list $flop {*}[flop_point $flop]}]
    foreach child $below {
        lappend points {*}[gather_tree $child]
    }
    dict set ::tree_flops [$net getName] $points
    return $points
}

proc gap {x y point} {
    return [expr {abs($x - [lindex $point 1]) + abs($y - [lindex $point 2])}]
}

# The items under a net are the flops that it clocks itself and each subtree below it. They are
# taken nearest first from the end of the list so far, and a subtree is finished before the next.
proc walk_tree {net} {
    lassign [tree_fanout $net] flops below
    set items {}
    if {[llength $flops]} {
        lappend items [list flops [lmap flop $flops {list $flop {*}[flop_point $flop]}]]
    }
    foreach child $below {
        set points [dict get $::tree_flops [$child getName]]
        if {[llength $points]} {
            lappend items [list tree $points $child]
        }
    }
    while {[llength $items]} {
        lassign $::scan_cursor x y
        set best 0
        set best_gap Inf
        for {set index 0} {$index < [llength $items]} {incr index} {
            foreach point [lindex $items $index 1] {
                set distance [gap $x $y $point]
                if {$distance < $best_gap} {
                    set best $index
                    set best_gap $distance
                }
            }
        }
        lassign [lindex $items $best] kind points child
        set items [lreplace $items $best $best]
        if {$kind eq "tree"} {
            walk_tree $child
        } else {
            order_group $points
        }
    }
}

# The flops of one net, nearest first from the cursor, then shortened by reversing stretches of
# the path (2-opt) while that helps.
proc order_group {points} {
    lassign $::scan_cursor x y
    set path {}
    while {[llength $points]} {
        set nearest 0
        set nearest_gap Inf
        for {set index 0} {$index < [llength $points]} {incr index} {
            set distance [gap $x $y [lindex $points $index]]
            if {$distance < $nearest_gap} {
                set nearest $index
                set nearest_gap $distance
            }
        }
        set point [lindex $points $nearest]
        lappend path $point
        lassign [lrange $point 1 2] x y
        set points [lreplace $points $nearest $nearest]
    }

    set path [linsert $path 0 [list cursor {*}$::scan_cursor]]
    set last [expr {[llength $path] - 1}]
    for {set pass 0} {$pass < 20} {incr pass} {
        set better 0
        for {set first 1} {$first < $last} {incr first} {
            set before [lindex $path [expr {$first - 1}]]
            set start [lindex $path $first]
            lassign [lrange $before 1 2] before_x before_y
            set cut [gap $before_x $before_y $start]
            for {set end [expr {$first + 1}]} {$end <= $last} {incr end} {
                set stop [lindex $path $end]
                set change [expr {[gap $before_x $before_y $stop] - $cut}]
                if {$end < $last} {
                    set after [lindex $path [expr {$end + 1}]]
                    lassign [lrange $after 1 2] after_x after_y
                    set change [expr {$change + [gap $after_x $after_y $start] - [gap $after_x $after_y $stop]}]
                }
                if {$change < -1e-6} {
                    set path [lreplace $path $first $end {*}[lreverse [lrange $path $first $end]]]
                    set start [lindex $path $first]
                    set cut [gap $before_x $before_y $start]
                    set better 1
                }
            }
        }
        if {!$better} {
            break
        }
    }

    foreach point [lrange $path 1 end] {
        lappend ::scan_order [lindex $point 0]
    }
    set ::scan_cursor [lrange [lindex $path end] 1 2]
}

# The walk starts at the scan pins.
set scan_ports {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    foreach name [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
        set port [$block findBTerm $name]
        if {$port eq "NULL"} {
            stage_error "no port $name"
        }
        lappend scan_ports $port
    }
}
set pin_x 0.0
set pin_y 0.0
foreach port $scan_ports {
    set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
    if {$box eq ""} {
        stage_error "[$port getName] is not placed"
    }
    set pin_x [expr {$pin_x + [um [expr {([$box xMin] + [$box xMax]) / 2}]] / [llength $scan_ports]}]
    set pin_y [expr {$pin_y + [um [expr {([$box yMin] + [$box yMax]) / 2}]] / [llength $scan_ports]}]
}
set scan_cursor [list $pin_x $pin_y]

set tree_flops {}
gather_tree [$clock_port getNet]
set scan_order {}
walk_tree [$clock_port getNet]

set count 0
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
        incr count
    }
}
if {[llength $scan_order] != $count || [llength [lsort -unique $scan_order]] != $count} {
    stage_error "the clock tree reaches [llength $scan_order] of $count scan flops"
}

# RESTITCH
# Every scan input and scan output is taken off its net first. The buffers that fed only scan
# inputs are left without loads and go after the new chains are joined.
set loose_nets {}
foreach inst $scan_order {
    set term [$inst findITerm SI]
    if {[$term getNet] ne "NULL"} {
        lappend loose_nets [[$term getNet] getName]
        $term disconnect
    }
}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set port [$block findBTerm "scan_out\[$chain\]"]
    if {[$port getNet] ne "NULL"} {
        lappend loose_nets [[$port getNet] getName]
        $port disconnect
    }
}

proc net_of {term name} {
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $term connect $net
    }
    return $net
}

set chain_file [open $::env(FLOW_DIR)/scan_order.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set members [lrange $scan_order [expr {$chain * $count / $scan_chains}] [expr {($chain + 1) * $count / $scan_chains - 1}]]

    # A chain must not end on a stage of the reset synchronizer, whose output would then
    # leave by a scan output as well.
    while {[string match u_reset.* [[lindex $members end] getName]] && [llength $members] > 1} {
        set members [linsert [lrange $members 0 end-1] end-1 [lindex $members end]]
    }

    set previous [net_of [$block findBTerm "scan_in\[$chain\]"] "scan_in\[$chain\]"]
    set leaves {}
    foreach inst $members {
        [$inst findITerm SI] connect $previous
        set previous [net_of [$inst findITerm QN] "[$inst getName]_scan"]
        dict set leaves [[[$inst findITerm CLK] getNet] getName] 1
    }
    [$block findBTerm "scan_out\[$chain\]"] connect $previous
    set ends [lmap end {0 end} {string map {\\ {}} [[lindex $members $end] getName]}]
    puts $chain_file "chain $chain [llength $members] [dict size $leaves] [join $ends]"
}
close $chain_file

# Buffers and inverters that now drive nothing, back to the first cell that still has a load.
set removed 0
foreach name [lsort -unique $loose_nets] {
    set net [$block findNet $name]
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver NULL
        set loads 0
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            } else {
                incr loads
            }
        }
        if {$loads || $driver eq "NULL" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
            break
        }
        set input [[lindex [lmap term [$driver getITerms] {
            if {[$term isInputSignal]} {set term} else continue
        }] 0] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr removed
        if {$input eq "NULL"} {
            break
        }
        set net $input
    }
}

# CHECK
# Each chain is walked from its scan input, one scan input a net, to its scan output.
set seen {}
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    while 1 {
        set next [lmap term [$net getITerms] {
            if {[[$term getMTerm] getName] eq "SI" && [is_scan_flop [$term getInst]]} {$term getInst} else continue
        }]
        if {[llength $next] == 0} {
            break
        }
        if {[llength $next] > 1 || [dict exists $seen [lindex $next 0]]} {
            stage_error "chain $chain forks or loops at [$net getName]"
        }
        dict set seen [lindex $next 0] $chain
        incr length
        set net [[[lindex $next 0] findITerm QN] getNet]
    }
    if {[lsearch -exact [lmap port [$net getBTerms] {$port getName}] "scan_out\[$chain\]"] < 0} {
        stage_error "chain $chain does not end at scan_out\[$chain\]"
    }
    lappend lengths $length
}
if {[dict size $seen] != $count ||
    [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    stage_error "chains of $lengths flops hold [dict size $seen] of $count scan flops"
}
puts "ordered $count scan flops along the clock tree into $scan_chains chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths], $removed buffers dropped"
