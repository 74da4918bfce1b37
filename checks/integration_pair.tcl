set failures {}

proc require {variables} {
    foreach variable $variables {
        if {![info exists ::env($variable)]} {
            error "$variable is not set"
        }
    }
}

proc require_files {files} {
    foreach file $files {
        if {![file readable $file]} {
            error "cannot read $file"
        }
    }
}

# One number from the first line of a file that matches the pattern.
proc value_in {file pattern} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {![regexp -line -- $pattern $text -> value]} {
        error "$file: no line matches '$pattern'"
    }
    return $value
}

proc pin_centre {master name} {
    set term [$master findMTerm $name]
    if {$term eq "NULL"} {
        error "the LEF view has no pin $name"
    }
    set box [$term getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

if {[catch {
    require {DESIGN_TOP CHECK_CORNER CHECK_DIR VIEWS_DIR INTEGRATION_SDC TECH_LEF PLATFORM_DIR}
    set corner $::env(CHECK_CORNER)
    if {$corner ni {ss ff}} {
        error "unknown corner $corner"
    }
    set top $::env(DESIGN_TOP)
    set view_lef $::env(VIEWS_DIR)/$top.lef
    set view_lib $::env(VIEWS_DIR)/${top}_$corner.lib
    set wire_rules $::env(PLATFORM_DIR)/setRC.tcl
    require_files [list $::env(TECH_LEF) $view_lef $view_lib $::env(INTEGRATION_SDC) $wire_rules]

    # The top takes the block's clock, uncertainty and derating, and nothing else of its constraints.
    set sdc $::env(INTEGRATION_SDC)
    set period [value_in $sdc {^\s*create_clock\s.*-period\s+([0-9.]+)}]
    set setup_uncertainty [value_in $sdc {^\s*set_clock_uncertainty\s+-setup\s+([0-9.]+)}]
    set hold_uncertainty [value_in $sdc {^\s*set_clock_uncertainty\s+-hold\s+([0-9.]+)}]
    set early_derate [value_in $sdc {^\s*set_timing_derate\s+(?:-(?:cell|net)_delay\s+)*-early\s+([0-9.]+)\s*$}]
    set late_derate [value_in $sdc {^\s*set_timing_derate\s+(?:-(?:cell|net)_delay\s+)*-late\s+([0-9.]+)\s*$}]
    set wire_resistance [value_in $wire_rules {^\s*set_wire_rc\s+-signal\s+-resistance\s+(\S+)}]
    set wire_capacitance [value_in $wire_rules {^\s*set_wire_rc\s+-signal\s.*-capacitance\s+(\S+)}]

    read_lef $::env(TECH_LEF)
    read_lef $view_lef
    read_liberty $view_lib
    set master [[ord::get_db] findMaster $top]
    if {$master eq "NULL"} {
        error "$view_lef has no macro $top"
    }
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

    # RING PINS
    # Each ring_out_ pin of the west instance meets the ring_in_ pin of the same name on the east
    # instance. The credit runs back, so there the east instance drives.
    set hops {}
    set widths {}
    foreach pin [get_lib_pins $top/ring_out_*] {
        if {[$pin is_bus]} {
            continue
        }
        set west_name [get_name $pin]
        set east_name [string map {ring_out_ ring_in_} $west_name]
        if {![llength [get_lib_pins -quiet $top/$east_name]]} {
            error "the model has $west_name but no $east_name"
        }
        if {[regexp {^ring_out_(.*)\[(\d+)\]$} $west_name -> name index]} {
            set high [expr {[dict exists $widths $name] ? max([dict get $widths $name], $index) : $index}]
            dict set widths $name $high
            set net "hop_$name\[$index\]"
        } else {
            set name [string range $west_name 9 end]
            dict set widths $name -1
            set net hop_$name
        }
        lappend hops [list $net $west_name $east_name [get_property $pin direction]]
    }
    if {[llength $hops] < 262} {
        error "[llength $hops] ring pin pairs in the model"
    }

    set channel [open $::env(CHECK_DIR)/pair_$corner.v w]
    puts $channel "module ${top}_pair (clk);"
    puts $channel "  input clk;"
    dict for {name high} $widths {
        puts $channel "  wire [expr {$high >= 0 ? "\[$high:0\] " : ""}]hop_$name;"
    }
    foreach {instance side} {u_west ring_out_ u_east ring_in_} {
        set connections [list .clk(clk)]
        foreach name [dict keys $widths] {
            lappend connections ".$side$name\(hop_$name)"
        }
        puts $channel "  $top $instance ([join $connections {, }]);"
    }
    puts $channel "endmodule"
    close $channel
    read_verilog $::env(CHECK_DIR)/pair_$corner.v
    link_design ${top}_pair
} message]} {
    puts "FAIL integration pair $::env(CHECK_CORNER): could not run: $message"
    exit 2
}

# ABUTMENT WIRES
# The east instance sits at the west instance's width, both unmirrored. A joined pair of pins is
# wired over the Manhattan distance between the pin centres with the kit's average signal wire,
# one resistor between two halves of its capacitance.
set lengths {}
set drivers {}
set spef [open $::env(CHECK_DIR)/pair_$corner.spef w]
puts $spef "*SPEF \"ieee 1481-1999\"\n*DESIGN \"${top}_pair\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"integration_pair.tcl\""
puts $spef "*VERSION \"\"\n*DESIGN_FLOW \"NAME_SCOPE LOCAL\" \"PIN_CAP NONE\"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[\]"
puts $spef "*T_UNIT 1 PS\n*C_UNIT 1 FF\n*R_UNIT 1 KOHM\n*L_UNIT 1 HENRY\n"
foreach hop $hops {
    lassign $hop net west_name east_name direction
    lassign [pin_centre $master $west_name] west_x west_y
    lassign [pin_centre $master $east_name] east_x east_y
    set length [expr {(abs($east_x + [$master getWidth] - $west_x) + abs($east_y - $west_y)) / double($dbu)}]
    set capacitance [expr {$length * $wire_capacitance}]
    if {$direction eq "output"} {
        set driver u_west:$west_name
        set load u_east:$east_name
    } else {
        set driver u_east:$east_name
        set load u_west:$west_name
    }
    puts $spef [format "*D_NET %s %.6f\n*CONN\n*I %s O\n*I %s I\n*CAP\n1 %s %.6f\n2 %s %.6f" \
                    $net $capacitance $driver $load $driver [expr {$capacitance / 2}] $load [expr {$capacitance / 2}]]
    puts $spef [format "*RES\n1 %s %s %.6f\n*END\n" $driver $load [expr {$length * $wire_resistance}]]
    dict set lengths $net $length
    lappend drivers [string map {: /} $driver]
}
close $spef
read_spef $::env(CHECK_DIR)/pair_$corner.spef

# The pins left open at the outer edges stay unannotated, but no hop driver may.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated [lmap line [split $annotation \n] {string trim $line}]
foreach driver $drivers {
    if {$driver in $unannotated} {
        puts "FAIL integration pair $corner: could not run: no wire on the hop from $driver"
        exit 2
    }
}

puts "corner $corner, two abutted instances of $view_lib"
lassign [lsort -real -stride 2 -index 1 -decreasing $lengths] longest_net longest
puts [format "  hop wires %.3f to %.3f um, mean %.3f um; the longest (%s) is %.2f fF and %.3f kohm" \
          [tcl::mathfunc::min {*}[dict values $lengths]] $longest \
          [expr {[tcl::mathop::+ {*}[dict values $lengths]] / [dict size $lengths]}] $longest_net \
          [expr {$longest * $wire_capacitance}] [expr {$longest * $wire_resistance}]]

# CLOCK
# One clock reaches both clk pins at the same time, without a tree of the top's. It is propagated,
# so that each model's own clock tree delay stays in its arcs.
create_clock -name clk -period $period [get_ports clk]
set_propagated_clock [get_clocks clk]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks clk]
set_timing_derate -early $early_derate
set_timing_derate -late $late_derate
puts [format "  clock %.0f ps, uncertainty %.0f ps setup and %.0f ps hold, derate %.2f early and %.2f late" \
          $period $setup_uncertainty $hold_uncertainty $early_derate $late_derate]

# HOP SLACK
with_output_to_variable summary {report_wns}
set groups {data {A to B} type {A to B} valid {A to B} credit {B to A}}
puts [format "  %-8s %-7s %10s  %-24s %10s  %-24s" group way setup_ps pin hold_ps pin]
foreach {group way} $groups {
    set worst {setup {} hold {}}
    foreach hop $hops {
        lassign $hop net west_name east_name direction
        if {![string match ring_out_$group* $west_name]} {
            continue
        }
        set load [expr {$direction eq "output" ? "u_east/$east_name" : "u_west/$west_name"}]
        foreach {check property} {setup slack_max hold slack_min} {
            set slack [get_property [get_pins $load] $property]
            if {![string is double -strict $slack] || abs($slack) > 1e6} {
                lappend failures "$corner: $load has no $check check"
                continue
            }
            set previous [dict get $worst $check]
            if {$previous eq "" || $slack < [lindex $previous 0]} {
                dict set worst $check [list $slack $load]
            }
        }
    }
    foreach check {setup hold} {
        if {[dict get $worst $check] eq ""} {
            lappend failures "$corner: no $check slack for the $group hop"
            dict set worst $check {NaN none}
        }
    }
    lassign [dict get $worst setup] setup_slack setup_pin
    lassign [dict get $worst hold] hold_slack hold_pin
    puts [format "  %-8s %-7s %10.1f  %-24s %10.1f  %-24s" $group $way $setup_slack $setup_pin $hold_slack $hold_pin]
    foreach check {setup hold} {
        lassign [dict get $worst $check] slack pin
        if {[string is double -strict $slack] && $slack < 0} {
            lappend failures [format "%s: %s slack of the %s hop (%s) is %.1f ps at %s" $corner $check $group $way $slack $pin]
        }
    }
}

foreach failure $failures {
    puts "FAIL integration pair $failure"
}
if {[llength $failures]} {
    exit 1
}
puts "PASS integration pair $corner: setup and hold of every ring hop between abutted instances are met"
exit 0
