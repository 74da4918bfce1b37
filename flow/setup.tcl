# LIBRARIES
# From the clock tree on, a stage times SS and FF together, and a hand-off view one of them
# alone. The SRAM views are typical only and serve both corners.
if {[info exists ::timing_corners]} {
    define_corners ss ff
    foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
        read_liberty -corner ss $lib
    }
    foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)] {
        read_liberty -corner ff $lib
    }
} elseif {[info exists ::view_corner] && $::view_corner eq "ff"} {
    foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)] {
        read_liberty $lib
    }
} else {
    foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
        read_liberty $lib
    }
}

# CONSTRAINTS
# Every query in the constraints must find something, so that a renamed port or register
# stops the stage instead of leaving a path untimed.
proc read_constraints {file} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename ::$query ::loose_$query
        proc ::$query {args} [string map [list QUERY $query] {
            if {[llength $args] && [string index [lindex $args end-1] 0] ne "-"} {
                foreach pattern [lindex $args end] {
                    if {![llength [::loose_QUERY {*}[lrange $args 0 end-1] $pattern]]} {
                        error "QUERY $pattern matches nothing"
                    }
                }
            }
            set found [::loose_QUERY {*}$args]
            if {![llength $found]} {
                error "QUERY $args matches nothing"
            }
            return $found
        }]
    }
    set failed [catch {read_sdc $file} message]
    foreach query $queries {
        rename ::$query {}
        rename ::loose_$query ::$query
    }
    if {$failed} {
        error "$file: $message"
    }
}

proc check_constrained {} {
    with_output_to_variable report {check_setup -verbose -unconstrained_endpoints}
    if {[string trim $report] ne ""} {
        puts [join [lrange [split $report \n] 0 20] \n]
        stage_error "unconstrained endpoints"
    }
}

proc um {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc stage_error {message} {
    puts "ERROR: $message"
    exit 1
}
