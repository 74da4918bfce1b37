set failures {}
set checked 0

proc expect {condition item text} {
    incr ::checked
    if {![uplevel 1 [list expr $condition]]} {
        lappend ::failures "$item: $text"
    }
}

proc um {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc box_um {box} {
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc plain {name} {
    return [string map {\\ {}} $name]
}

proc run_checks {} {
    uplevel #0 source flow/settings.tcl

    # READ
    foreach variable {TECH_LEF CELL_LEFS MACRO_LEFS SLOW_LIBS MACRO_LIBS FUNC_SDC PLACE_DEF FLOORPLAN_DEF} {
        if {![info exists ::env($variable)]} {
            error "$variable is not set"
        }
    }
    foreach file [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(PLACE_DEF) $::env(FLOORPLAN_DEF)] {
        if {![file readable $file]} {
            error "cannot read $file"
        }
    }

    # PLACED DESIGN
    # The stage's own reading of libraries and constraints stops on a constraint that names
    # nothing and on an unconstrained endpoint.
    uplevel #0 source flow/setup.tcl
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
    read_def $::env(PLACE_DEF)
    set block [ord::get_db_block]
    read_constraints $::env(FUNC_SDC)
    check_constrained
    set die [box_um [$block getDieArea]]
    set core [box_um [$block getCoreArea]]
    lassign $die die_left die_bottom die_right die_top
    lassign $core core_left core_bottom core_right core_top

    # UTILIZATION
    # The floorplan's own DEF holds the cells as synthesized, with the scan flops in.
    lassign [utilization $block] cells macros core_area
    set start_cells [synthesized_area $::env(FLOORPLAN_DEF)]
    set start [expr {($start_cells + $macros) / $core_area}]
    puts [format "start: cells %.0f um2, macros %.0f um2, core %.0f um2, utilization %.2f%%" \
              $start_cells $macros $core_area [expr {100 * $start}]]
    expect {abs($start - $::utilization) <= $::utilization_drift} utilization/start \
        [format "%.2f%% at the floorplan, against %.0f%%" [expr {100 * $start}] [expr {100 * $::utilization}]]
    set frozen [list [expr {$::core_sites * 0.054}] [expr {$::core_rows * 0.270}]]
    set outline [list [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}]]
    expect {abs([lindex $outline 0] - [lindex $frozen 0]) < 0.001 && abs([lindex $outline 1] - [lindex $frozen 1]) < 0.001} \
        outline/frozen [format "core %.3f x %.3f um, not the frozen %.3f x %.3f um" {*}$outline {*}$frozen]
    set placed [expr {($cells + $macros) / $core_area}]
    puts [format "placed: cells %.0f um2, utilization %.2f%%" $cells [expr {100 * $placed}]]
    expect {$placed >= $start - 0.005 && $placed <= $start + $::growth} utilization/placed \
        [format "%.2f%% after placement" [expr {100 * $placed}]]

    set aspect [expr {($core_right - $core_left) / ($core_top - $core_bottom)}]
    lassign $::core_aspect least most
    expect {$aspect >= $least && $aspect <= $most} outline \
        [format "core aspect %.2f, not %.1f to %.1f west to east" $aspect $least $most]

    # MACROS
    set row {u_k_sram_a R180 u_k_sram_b MX u_q_sram MX u_v_sram_a R180 u_v_sram_b MX u_o_sram_lo R180 u_o_sram_hi MX}
    set boxes {}
    foreach {unit orientation} $row {
        set inst [macro $block $unit]
        if {$inst eq ""} {
            expect 0 macros/$unit "missing"
            continue
        }
        set box [box_um [$inst getBBox]]
        dict set boxes $unit $box
        expect {[$inst getOrient] eq $orientation} macros/$unit/orientation "[$inst getOrient], not $orientation"
        # The floorplan lowers each SRAM by less than an M4 track pitch to put its pins on the tracks.
        set below [expr {$core_top - [lindex $box 3]}]
        expect {$below > -0.001 && $below < 0.048} macros/$unit/row "not flush with the north core edge"
        expect {[$inst isFixed]} macros/$unit/fixed "not fixed"
    }
    set previous ""
    foreach {unit orientation} $row {
        if {$previous ne "" && [dict exists $boxes $unit] && [dict exists $boxes $previous]} {
            expect {[lindex [dict get $boxes $previous] 2] <= [lindex [dict get $boxes $unit] 0]} \
                macros/$unit/order "not east of $previous"
        }
        set previous $unit
    }
    foreach {west east} {u_k_sram_a u_k_sram_b u_k_sram_b u_q_sram u_v_sram_a u_v_sram_b u_o_sram_lo u_o_sram_hi} \
        planned $::macro_channels {
        if {[dict exists $boxes $west] && [dict exists $boxes $east]} {
            set channel [expr {[lindex [dict get $boxes $east] 0] - [lindex [dict get $boxes $west] 2]}]
            expect {abs($channel - $planned) < 0.5} channels/$west \
                [format "%.2f um to %s, not %.2f" $channel $east $planned]
        }
    }
    set register_file [macro $block u_stat_rf]
    if {$register_file eq ""} {
        expect 0 macros/u_stat_rf "missing"
    } else {
        set box [box_um [$register_file getBBox]]
        set row_bottom [tcl::mathfunc::min {*}[lmap {unit macro_box} $boxes {lindex $macro_box 1}]]
        expect {[lindex $box 3] < $row_bottom} macros/u_stat_rf/band "not in the south band"
        expect {[lindex $box 0] > [lindex [dict get $boxes u_v_sram_a] 0] && [lindex $box 2] < [lindex [dict get $boxes u_o_sram_hi] 2]} \
            macros/u_stat_rf/place "not under the V and O pairs, by softmax and merge"
        dict set boxes u_stat_rf $box
    }
    set macro_count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            incr macro_count
            set box [$inst getBBox]
            expect {[$box xMin] % 1 == 0} macros/grid "[plain [$inst getName]] off the grid"
            lassign [box_um $box] left bottom right top
            expect {$left >= $core_left && $bottom >= $core_bottom && $right <= $core_right && $top <= $core_top} \
                macros/core "[plain [$inst getName]] leaves the core"
        }
    }
    expect {$macro_count == 8} macros/count "$macro_count macros, not 8"

    # KEEP-OUTS
    # No standard cell lies within a macro's halo, and each channel mouth has its soft blockage.
    set intruders 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$inst isPlaced]} {
            continue
        }
        lassign [box_um [$inst getBBox]] left bottom right top
        dict for {unit box} $boxes {
            lassign $box macro_left macro_bottom macro_right macro_top
            if {$left < $macro_right + $::macro_halo - 0.001 && $right > $macro_left - $::macro_halo + 0.001 &&
                $bottom < $macro_top + $::macro_halo - 0.001 && $top > $macro_bottom - $::macro_halo + 0.001} {
                incr intruders
            }
        }
    }
    expect {$intruders == 0} keepouts/halos "$intruders cells within a macro halo"
    set mouths 0
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} {
            incr mouths
        }
    }
    expect {$mouths >= 4} keepouts/mouths "$mouths soft blockages, not one for each of the 4 channels"

    # PINS
    set q_left [lindex [dict get $boxes u_k_sram_b] 2]
    set q_right [lindex [dict get $boxes u_q_sram] 2]
    set o_left [lindex [dict get $boxes u_o_sram_lo] 0]
    set o_right [lindex [dict get $boxes u_o_sram_hi] 2]
    set centre [expr {($die_left + $die_right) / 2}]
    set ring_pins {}
    foreach term [$block getBTerms] {
        set name [plain [$term getName]]
        if {[$term getSigType] in {POWER GROUND}} {
            continue
        }
        set pins [$term getBPins]
        if {![llength $pins]} {
            expect 0 pins/$name "not placed"
            continue
        }
        lassign [box_um [[lindex $pins 0] getBBox]] left bottom right top
        set x [expr {($left + $right) / 2}]
        set side [expr {$left <= $die_left + 0.001 ? "west" : $right >= $die_right - 0.001 ? "east" :
                        $bottom <= $die_bottom + 0.001 ? "south" : $top >= $die_top - 0.001 ? "north" : "inside"}]
        foreach box [[lindex $pins 0] getBoxes] {
            set level [[$box getTechLayer] getRoutingLevel]
            expect {$level >= 2 && $level <= 7} pins/$name/layer "on [[$box getTechLayer] getName]"
        }
        if {[string match ring_* $name]} {
            set layers [lsort -unique [lmap box [[lindex $pins 0] getBoxes] {[$box getTechLayer] getName}]]
            dict set ring_pins $name [list [expr {($bottom + $top) / 2}] $layers \
                                          [format %.3f [expr {$right - $left}]] [format %.3f [expr {$top - $bottom}]]]
        }
        switch -glob $name {
            ring_in_* { expect {$side eq "west"} pins/$name "on the $side edge, not west" }
            ring_out_* { expect {$side eq "east"} pins/$name "on the $side edge, not east" }
            host_in_* { expect {$side eq "south" && $x >= $q_left && $x <= $q_right} pins/$name \
                            [format "%s at %.1f, not south under Q (%.1f to %.1f)" $side $x $q_left $q_right] }
            host_out_* { expect {$side eq "south" && $x >= $o_left && $x <= $o_right} pins/$name \
                             [format "%s at %.1f, not south under the O pair (%.1f to %.1f)" $side $x $o_left $o_right] }
            clk { expect {$side eq "south" && abs($x - $centre) < 2.0} pins/$name \
                      [format "%s at %.1f, not south centre (%.1f)" $side $x $centre] }
            default { expect {$side eq "south"} pins/$name "on the $side edge, not south" }
        }
    }

    # RING PIN PAIRS
    # Each ring input pin faces the output pin that drives it from the neighbouring instance, or
    # that it drives: the same height, layer and size on the other edge.
    set ring_inputs [lsearch -all -inline [dict keys $ring_pins] ring_in_*]
    set ring_outputs [lsearch -all -inline [dict keys $ring_pins] ring_out_*]
    expect {[llength $ring_inputs] == [llength $ring_outputs]} pins/ring/count \
        "[llength $ring_inputs] ring input pins and [llength $ring_outputs] ring output pins"
    foreach input $ring_inputs {
        set output [string map {ring_in_ ring_out_} $input]
        if {![dict exists $ring_pins $output]} {
            expect 0 "pins/$input and $output" "no partner"
            continue
        }
        lassign [dict get $ring_pins $input] in_y in_layers in_width in_height
        lassign [dict get $ring_pins $output] out_y out_layers out_width out_height
        expect {abs($in_y - $out_y) < 0.0005} "pins/$input and $output" \
            [format "at heights %.3f and %.3f um" $in_y $out_y]
        expect {$in_layers eq $out_layers} "pins/$input and $output" "on $in_layers and $out_layers"
        expect {$in_width == $out_width && $in_height == $out_height} "pins/$input and $output" \
            "sized $in_width x $in_height and $out_width x $out_height um"
    }

    # The input pins run south to north as credit, valid, type and data, each in bit order.
    set order {}
    foreach group {credit valid type data} {
        lappend order {*}[lsort -dictionary [lsearch -all -inline $ring_inputs ring_in_$group*]]
    }
    expect {[llength $order] == [llength $ring_inputs]} pins/ring/order "ring input pins outside the four groups"
    set previous ""
    foreach input $order {
        set y [lindex [dict get $ring_pins $input] 0]
        if {$previous ne ""} {
            set step [expr {$y - [lindex [dict get $ring_pins $previous] 0]}]
            expect {abs($step - $::ring_pin_pitch) < 0.0005} pins/ring/order \
                [format "%s lies %.3f um north of %s, not %.3f" $input $step $previous $::ring_pin_pitch]
        }
        set previous $input
    }

    # SUPPLY AND ROUTING LAYERS
    expect {[lindex [split $::signal_layers -] end] in {M2 M3 M4 M5 M6 M7}} layers/signal \
        "the flow routes signals up to [lindex [split $::signal_layers -] end]"
    expect {$::supply_layers eq {M8 M9}} layers/supply "the flow's supply mesh is on $::supply_layers"
    set allowed {M1 M5 M8 M9}
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                # Via stacks leave short fill patches on the layers that they cross.
                if {[$box isVia] || ([$box getWireShapeType] eq "DRCFILL" && max([um [$box getDX]], [um [$box getDY]]) < 2.0)} {
                    continue
                }
                set layer [[$box getTechLayer] getName]
                expect {$layer in $allowed} layers/[$net getName] "a supply wire on $layer"
            }
        }
        set pin_layers {}
        foreach term [$net getBTerms] {
            foreach pin [$term getBPins] {
                foreach box [$pin getBoxes] {
                    dict set pin_layers [[$box getTechLayer] getName] 1
                }
            }
        }
        expect {[dict keys $pin_layers] eq {M9}} layers/[$net getName]/pins "block pins on [dict keys $pin_layers]"
    }
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} {
            continue
        }
        expect 0 layers/[plain [$net getName]] "routed before the router runs"
    }

    # SUPPLY CONNECTIONS
    foreach net {VDD VSS} {
        expect {![catch {check_power_grid -net $net}]} supply/$net "not in one piece with its pins"
    }
    set loose 0
    foreach inst [$block getInsts] {
        foreach term [$inst getITerms] {
            if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
                incr loose
            }
        }
    }
    expect {$loose == 0} supply/pins "$loose supply pins on no net"

    # SCAN CHAINS
    set scan_flops {}
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            dict set scan_flops [$inst getName] 0
        }
        if {[string match DFFHQN* [[$inst getMaster] getName]]} {
            expect 0 scan/flops "[plain [$inst getName]] was not swapped for a scan flop"
        }
    }
    set lengths {}
    for {set chain 0} {$chain < $::scan_chains} {incr chain} {
        set input [$block findBTerm "scan_in\[$chain\]"]
        set output [$block findBTerm "scan_out\[$chain\]"]
        if {$input eq "NULL" || $output eq "NULL" || [$input getNet] eq "NULL"} {
            expect 0 scan/chain$chain "no scan_in or scan_out port"
            continue
        }
        set net [$input getNet]
        set length 0
        set last ""
        while 1 {
            set next [scan_loads $net]
            if {[llength $next] != 1} {
                expect 0 scan/chain$chain "[llength $next] ways on from [plain [$net getName]]"
                break
            }
            set next [lindex $next 0]
            if {$next eq "port"} {
                break
            }
            set name [$next getName]
            if {![dict exists $scan_flops $name] || [dict get $scan_flops $name]} {
                expect 0 scan/chain$chain "[plain $name] is no scan flop, or is on two chains"
                break
            }
            dict set scan_flops $name [expr {$chain + 1}]
            incr length
            set last $name
            set net [[$next findITerm QN] getNet]
        }
        set end [scan_output_of $net]
        expect {$end eq "scan_out\[$chain\]"} scan/chain$chain "ends at [plain $end], not scan_out\[$chain\]"
        expect {![string match u_reset* $last]} scan/chain$chain "ends on the reset synchronizer"
        lappend lengths $length
    }
    set loose [llength [lmap {name chain} $scan_flops {if {$chain} continue; set name}]]
    expect {$loose == 0} scan/stitched "$loose scan flops on no chain"
    if {[llength $lengths] == $::scan_chains} {
        set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
        expect {$spread <= 1} scan/balance "chain lengths $lengths"
        puts "scan: $::scan_chains chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"
    }
    set enable_net [[$block findBTerm scan_en] getNet]
    set off_enable 0
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]] &&
            [tree_root [[$inst findITerm SE] getNet]] ne [list $enable_net 0]} {
            incr off_enable
        }
    }
    expect {$off_enable == 0} scan/enable "$off_enable scan flops whose SE is not on scan_en"
    # Only the two flops of the reset synchronizer that the raw reset clears stay off the chains.
    set unscanned {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] &&
            ![string match SDFH* $master] && ![string match ICG* $master]} {
            lappend unscanned [plain [$inst getName]]
        }
    }
    expect {[llength $unscanned] == 2 && [llength [lsearch -all -inline $unscanned u_reset.*]] == 2} scan/unscanned \
        "flops off the chains: [lrange $unscanned 0 5]"
}

# Cells as placed, without taps, end caps and fill, and macros, over the core.
proc utilization {block} {
    set cells 0.0
    set macros 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } elseif {[$master getType] eq "CORE" || [$master getType] eq "CORE_TIEHIGH" || [$master getType] eq "CORE_TIELOW"} {
            set cells [expr {$cells + $area}]
        }
    }
    set core [$block getCoreArea]
    return [list $cells $macros [expr {[um [$core dx]] * [um [$core dy]]}]]
}

proc synthesized_area {def} {
    set db [ord::get_db]
    set area 0.0
    set inside 0
    set file [open $def]
    while {[gets $file line] >= 0} {
        if {[string match "COMPONENTS *" $line]} {
            set inside 1
        } elseif {[string match "END COMPONENTS*" $line]} {
            break
        } elseif {$inside && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> name]} {
            set master [$db findMaster $name]
            if {$master eq "NULL"} {
                close $file
                error "$def names the unknown cell $name"
            }
            if {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} {
                set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
            }
        }
    }
    close $file
    if {!$inside} {
        error "$def has no components"
    }
    return $area
}

proc macro {block unit} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $unit.* [$inst getName]]} {
            return $inst
        }
    }
    return ""
}

# Repair may put buffers or inverter pairs on any net.
proc is_buffer {inst} {
    return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
    return [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]
}

proc output_of {inst} {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} {
            return [$term getNet]
        }
    }
    return NULL
}

# What a net reaches through buffers and inverters: scan flops at SI, and "port" for a scan
# output. The chain may invert between flops, as SDFH has only QN.
proc scan_loads {net} {
    set found {}
    if {$net eq "NULL"} {
        return $found
    }
    foreach term [$net getITerms] {
        set inst [$term getInst]
        if {![$term isInputSignal]} {
            continue
        }
        if {[[$term getMTerm] getName] eq "SI"} {
            lappend found $inst
        } elseif {[is_buffer $inst] || [is_inverter $inst]} {
            lappend found {*}[scan_loads [output_of $inst]]
        }
    }
    foreach term [$net getBTerms] {
        if {[string match {scan_out*} [$term getName]]} {
            lappend found port
        }
    }
    return $found
}

proc scan_output_of {net} {
    if {$net eq "NULL"} {
        return ""
    }
    foreach term [$net getBTerms] {
        if {[string match {scan_out*} [$term getName]]} {
            return [$term getName]
        }
    }
    foreach term [$net getITerms] {
        set inst [$term getInst]
        if {[$term isInputSignal] && ([is_buffer $inst] || [is_inverter $inst])} {
            set found [scan_output_of [output_of $inst]]
            if {$found ne ""} {
                return $found
            }
        }
    }
    return ""
}

# The net at the start of a buffer tree, and whether the tree inverts.
proc tree_root {net} {
    set inverted 0
    while {$net ne "NULL"} {
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq "" || !([is_buffer $driver] || [is_inverter $driver])} {
            return [list $net $inverted]
        }
        set inverted [expr {$inverted ^ [is_inverter $driver]}]
        set net [[$driver findITerm A] getNet]
    }
    return [list $net $inverted]
}

set growth 0.12
if {[catch run_checks message]} {
    puts "FLOORPLAN CHECK FAIL: could not run: $message"
    exit 1
}
foreach failure $failures {
    puts "FAIL $failure"
}
if {[llength $failures]} {
    puts "FLOORPLAN CHECK FAIL: [llength $failures] of $checked items"
    exit 1
}
puts "FLOORPLAN CHECK PASS: $checked items"
exit 0
