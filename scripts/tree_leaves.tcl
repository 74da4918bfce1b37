proc leaf_kind {master} {
    set name [$master getName]
    if {[$master isBlock]} {
        return macro
    }
    if {[string match ICG* $name]} {
        return gate
    }
    if {[regexp {^(BUF|INV|HB)} $name]} {
        return buffer
    }
    if {[regexp {^(SDF|DFF|ASYNC_DFF)} $name]} {
        return register
    }
    return other
}

proc leaf_output {inst} {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
            return [$term getNet]
        }
    }
    return NULL
}

proc leaf_flavour {name} {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
        return $flavour
    }
    return -
}

# TREE WALK
# Every net from the clock port down, through buffers and clock gates. For each net the walk
# keeps its driver, whether a gate stands above it, and its loads by kind.
proc tree_walk {block port} {
    set nets {}
    set todo [list [list [[$block findBTerm $port] getNet] port 0]]
    while {[llength $todo]} {
        set todo [lassign $todo item]
        lassign $item net driver gated
        set loads [dict create buffer {} gate {} register {} macro {} other {}]
        set xs {}
        set ys {}
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                continue
            }
            set inst [$term getInst]
            set kind [leaf_kind [$inst getMaster]]
            dict lappend loads $kind $inst
            lassign [$inst getLocation] x y
            lappend xs [um $x]
            lappend ys [um $y]
            if {$kind eq "buffer" || $kind eq "gate"} {
                set below [leaf_output $inst]
                if {$below ne "NULL"} {
                    lappend todo [list $below $inst [expr {$gated || $kind eq "gate"}]]
                }
            }
        }
        set span 0.0
        if {[llength $xs] > 1} {
            set span [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], \
                [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
        }
        lappend nets [dict create net $net driver $driver gated $gated loads $loads span $span]
    }
    return $nets
}

proc leaf_bin {count} {
    foreach {low high} {1 6 7 13 14 20 21 32 33 64} {
        if {$count <= $high} {
            return "$low-$high"
        }
    }
    return ">64"
}

# SUMMARY
# Buffers and gates are counted once each, as drivers of the nets below them. A leaf is a net
# that drives at least one register clock pin.
proc tree_leaves {block {port clk}} {
    set nets [tree_walk $block $port]
    set lines {}
    set buffers 0
    set gated_buffers 0
    set macro_buffers 0
    set gates 0
    set registers 0
    set gated_registers 0
    set flavours [dict create]
    set masters [dict create]
    set fanouts [dict create]
    set leaves 0
    set leaf_registers {}
    set leaf_spans {}
    set leaf_bins [dict create]
    set leaf_drivers [dict create]
    foreach item $nets {
        set driver [dict get $item driver]
        set loads [dict get $item loads]
        set fanout 0
        foreach kind {buffer gate register macro other} {
            incr fanout [llength [dict get $loads $kind]]
        }
        set register_loads [llength [dict get $loads register]]
        if {$driver ne "port"} {
            set master [[$driver getMaster] getName]
            if {[leaf_kind [$driver getMaster]] eq "buffer"} {
                if {[llength [dict get $loads macro]] && $fanout == 1} {
                    incr macro_buffers
                } else {
                    incr buffers
                    dict incr masters $master
                    dict incr fanouts $fanout
                    if {[dict get $item gated]} {
                        incr gated_buffers
                    }
                }
            } else {
                incr gates
            }
        }
        incr registers $register_loads
        if {[dict get $item gated]} {
            incr gated_registers $register_loads
        }
        foreach inst [dict get $loads register] {
            dict incr flavours [leaf_flavour [[$inst getMaster] getName]]
        }
        if {$register_loads} {
            incr leaves
            lappend leaf_registers $register_loads
            lappend leaf_spans [dict get $item span]
            dict incr leaf_bins [leaf_bin $fanout]
            set kind [expr {$driver eq "port" ? "port" : [leaf_kind [$driver getMaster]]}]
            dict incr leaf_drivers [expr {[dict get $item gated] ? "$kind under a gate" : "free $kind"}]
        }
    }
    set sorted [lsort -integer $leaf_registers]
    lappend lines "tree buffers $buffers ($gated_buffers under gates), SRAM branch buffers $macro_buffers, clock gates $gates"
    lappend lines "registers $registers ($gated_registers under gates), flavours [lsort -stride 2 $flavours]"
    lappend lines "leaf nets $leaves, registers a leaf: mean [format %.1f [expr {$registers / double(max($leaves, 1))}]],\
        median [lindex $sorted [expr {[llength $sorted] / 2}]], largest [lindex $sorted end]"
    lappend lines "leaf span (um, longer side of the loads' box): mean [format %.1f [expr {[tcl::mathop::+ 0 {*}$leaf_spans] / max($leaves, 1)}]],\
        largest [format %.1f [tcl::mathfunc::max 0 {*}$leaf_spans]]"
    lappend lines "leaf fanout bins: [join [lmap bin {1-6 7-13 14-20 21-32 33-64 >64} {
        expr {[dict exists $leaf_bins $bin] ? "$bin:[dict get $leaf_bins $bin]" : "$bin:0"}}] {, }]"
    lappend lines "leaf drivers: [join [lmap {kind count} [lsort -stride 2 $leaf_drivers] {set _ "$kind $count"}] {, }]"
    lappend lines "buffer fanouts: [join [lmap {fanout count} [lsort -stride 2 -integer $fanouts] {set _ "$fanout:$count"}] {, }]"
    lappend lines "buffer cells: [join [lmap {master count} [lsort -stride 2 $masters] {set _ "$master $count"}] {, }]"
    return $lines
}

# STANDALONE
# With TREE_ODB set, the script reads that database and writes its tree to TREE_OUT.
if {[info exists ::env(TREE_ODB)] && ![info exists ::tree_leaves_sourced]} {
    read_db $::env(TREE_ODB)
    proc um {value} {
        return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
    }
    set out [open $::env(TREE_OUT) w]
    puts $out [join [tree_leaves [ord::get_db_block]] \n]
    close $out
}
