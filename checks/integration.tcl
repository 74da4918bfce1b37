set tolerance 10.0       ;# ps, between the model and flat timing, each figure of each port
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

proc read_libraries {corner} {
    set libraries [expr {$corner eq "ff" ? $::env(FAST_LIBS) : $::env(SLOW_LIBS)}]
    require_files [concat $libraries $::env(MACRO_LIBS)]
    foreach library [concat $libraries $::env(MACRO_LIBS)] {
        read_liberty $library
    }
}

# The port budgets are dropped and every port gets zero delay from the clock edge at the clk pin,
# so that a figure holds only what lies inside the block. Clock uncertainty is left to the top.
proc read_constraints {file copy} {
    set channel [open $file]
    set lines [split [read $channel] \n]
    close $channel
    set kept [lsearch -all -inline -not -regexp $lines {^\s*set_(input|output)_delay\s}]
    set channel [open $copy w]
    puts $channel [join $kept \n]
    close $channel
    read_sdc $copy
    if {[llength [all_clocks]] != 1} {
        error "$file defines [llength [all_clocks]] clocks, not one"
    }
    set_propagated_clock [all_clocks]
    set_clock_uncertainty 0 [all_clocks]
    set_input_delay 0 -clock [all_clocks] [all_inputs -no_clocks]
    set_output_delay 0 -clock [all_clocks] [all_outputs]
}

# SINGLE MODEL INSTANCE
# A top with the block's own port names, so that the same constraints apply to both sides.
proc write_single_top {file} {
    set widths {}
    foreach pin [get_lib_pins $::env(DESIGN_TOP)/*] {
        if {[$pin is_bus]} {
            continue
        }
        set direction [get_property $pin direction]
        if {[regexp {^(.*)\[(\d+)\]$} [get_name $pin] -> name index]} {
            set top [expr {[dict exists $widths $name] ? max([lindex [dict get $widths $name] 1], $index) : $index}]
            dict set widths $name [list $direction $top]
        } else {
            dict set widths [get_name $pin] [list $direction -1]
        }
    }
    if {[dict size $widths] < 10} {
        error "the model $::env(DESIGN_TOP) has [dict size $widths] ports"
    }
    set channel [open $file w]
    puts $channel "module $::env(DESIGN_TOP)_single ([join [dict keys $widths] {, }]);"
    dict for {name declaration} $widths {
        lassign $declaration direction top
        puts $channel "  $direction [expr {$top >= 0 ? "\[$top:0\] " : ""}]$name;"
    }
    set connections [lmap name [dict keys $widths] {format ".%s(%s)" $name $name}]
    puts $channel "  $::env(DESIGN_TOP) u_block ([join $connections {, }]);"
    puts $channel "endmodule"
    close $channel
}

# PORT FIGURES
# Setup and hold are the latest and earliest arrival at the port's driver that still meet the
# block's registers, clock-to-output the arrival at the port, all from the clock edge at clk.
proc port_figures {} {
    with_output_to_variable summary {report_wns}
    set clock [lindex [all_clocks] 0]
    set period [get_property $clock period]
    set clock_ports [lmap source [get_property $clock sources] {get_full_name $source}]
    set figures {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        set pin [sta::get_port_pin $port]
        if {$name in $clock_ports || [sta::pin_case_logic_value $pin] in {0 1}} {
            continue
        }
        foreach edge {rise fall} {
            if {[get_property $port direction] eq "input"} {
                set late [get_property $pin slack_max_$edge]
                set early [get_property $pin slack_min_$edge]
                if {[constrained $late]} {
                    dict set figures "$name $edge setup" [expr {$period - $late - [get_property $pin arrival_max_$edge]}]
                }
                if {[constrained $early]} {
                    dict set figures "$name $edge hold" [expr {[get_property $pin arrival_min_$edge] - $early}]
                }
            } else {
                set late [get_property $pin arrival_max_$edge]
                set early [get_property $pin arrival_min_$edge]
                if {[constrained $late]} {
                    dict set figures "$name $edge clock_to_output_max" $late
                }
                if {[constrained $early]} {
                    dict set figures "$name $edge clock_to_output_min" $early
                }
            }
        }
    }
    return $figures
}

proc constrained {value} {
    return [expr {[string is double -strict $value] && abs($value) < 1e6}]
}

if {[catch {
    require {DESIGN_TOP CHECK_CORNER INTEGRATION_SIDE CHECK_DIR VIEWS_DIR INTEGRATION_SDC TECH_LEF CELL_LEFS
        MACRO_LEFS SLOW_LIBS FAST_LIBS MACRO_LIBS}
    set corner $::env(CHECK_CORNER)
    set side $::env(INTEGRATION_SIDE)
    if {$corner ni {ss ff}} {
        error "unknown corner $corner"
    }
    if {$side ni {block model}} {
        error "unknown side $side"
    }
    set figures_file $::env(CHECK_DIR)/block_$corner.txt
    require_files [concat $::env(INTEGRATION_SDC) $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)]
    foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
    read_libraries $corner

    if {$side eq "block"} {
        require {BLOCK_NETLIST BLOCK_SPEF}
        require_files [list $::env(BLOCK_NETLIST) $::env(BLOCK_SPEF)]
        file delete $figures_file
        read_verilog $::env(BLOCK_NETLIST)
        link_design $::env(DESIGN_TOP)
        read_constraints $::env(INTEGRATION_SDC) $::env(CHECK_DIR)/block_$corner.sdc
        read_spef $::env(BLOCK_SPEF)
        with_output_to_variable annotation {report_parasitic_annotation}
        if {![regexp {Found (\d+) unannotated drivers.*Found (\d+) partially unannotated drivers} $annotation \
                  -> unannotated partial]} {
            error "no parasitic annotation report"
        }
        set nets [llength [get_nets -hierarchical *]]
        if {$partial > 0.01 * $nets} {
            error "the parasitics do not fit the netlist: $partial of $nets drivers partly annotated"
        }
        set description "flat block, $::env(BLOCK_NETLIST) with $::env(BLOCK_SPEF)"
    } else {
        set view_lef $::env(VIEWS_DIR)/$::env(DESIGN_TOP).lef
        set view_lib $::env(VIEWS_DIR)/$::env(DESIGN_TOP)_$corner.lib
        require_files [list $view_lef $view_lib $figures_file]
        read_lef $view_lef
        read_liberty $view_lib
        write_single_top $::env(CHECK_DIR)/single_$corner.v
        read_verilog $::env(CHECK_DIR)/single_$corner.v
        link_design $::env(DESIGN_TOP)_single
        read_constraints $::env(INTEGRATION_SDC) $::env(CHECK_DIR)/model_$corner.sdc
        set description "Liberty model $view_lib"
        set channel [open $figures_file]
        set block_figures [read $channel]
        close $channel
    }
    set figures [port_figures]
    if {[dict size $figures] < 100} {
        error "only [dict size $figures] port figures found"
    }
} message]} {
    puts "FAIL integration timing $::env(INTEGRATION_SIDE) $::env(CHECK_CORNER): could not run: $message"
    exit 2
}

if {$side eq "block"} {
    set channel [open $figures_file.new w]
    dict for {key value} $figures {
        puts $channel [format "%s %.3f" $key $value]
    }
    close $channel
    file rename -force $figures_file.new $figures_file
    puts [format "%s: %s, %d figures" $corner $description [dict size $figures]]
    exit 0
}

# MODEL AGAINST BLOCK
set kinds {setup hold clock_to_output_max clock_to_output_min}
set worst {}
foreach line [split [string trim $block_figures] \n] {
    if {![regexp {^(\S+) (rise|fall) (\S+) (-?[0-9.]+)$} $line -> port edge kind flat]} {
        lappend failures "unread line in the block's figures: $line"
        continue
    }
    set key "$port $edge $kind"
    if {![dict exists $figures $key]} {
        lappend failures "$corner: $port ($edge) has a $kind figure in the block and none in the model"
        continue
    }
    set model [dict get $figures $key]
    set difference [expr {$model - $flat}]
    if {![dict exists $worst $kind] || abs($difference) > abs([lindex [dict get $worst $kind] 0])} {
        dict set worst $kind [list $difference "$port $edge" $flat $model]
    }
    dict incr counts $kind
    if {abs($difference) > $tolerance} {
        lappend failures [format "%s: %s of %s (%s) is %.1f ps in the model and %.1f ps in the block, %+.1f ps" \
                              $corner $kind $port $edge $model $flat $difference]
    }
    dict unset figures $key
}
dict for {key value} $figures {
    lappend failures "$corner: [lindex $key 0] ([lindex $key 1]) has a [lindex $key 2] figure in the model and none in the block"
}

puts "$corner: $description against the flat block, port delays zero from the clock edge at clk"
puts [format "  %-20s %6s %12s  %-22s %9s %9s" kind figures worst_ps port block_ps model_ps]
foreach kind $kinds {
    if {![dict exists $worst $kind]} {
        lappend failures "$corner: no $kind figures"
        continue
    }
    lassign [dict get $worst $kind] difference port flat model
    puts [format "  %-20s %6d %+12.1f  %-22s %9.1f %9.1f" $kind [dict get $counts $kind] $difference $port $flat $model]
}

foreach failure [lrange $failures 0 19] {
    puts "FAIL integration timing $failure"
}
if {[llength $failures] > 20} {
    puts "FAIL integration timing $corner: [expr {[llength $failures] - 20}] more differences"
}
if {[llength $failures]} {
    exit 1
}
puts [format "PASS integration timing %s: every setup, hold and clock-to-output figure of the model within %.0f ps of the flat block" \
          $corner $tolerance]
exit 0
