set timing_corners {ss ff}
source flow/setup.tcl
source flow/settings.tcl
source flow/clock_arrival.tcl

read_db $::env(ECO_START_ODB)
set ::clock_tree_built 1
set_mode func
read_constraints $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(PNR_DONT_USE)
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set db [ord::get_db]
set prefix eco_$::env(ECO_NAME)
set reports $::env(FLOW_DIR)/reports/5_3_eco
file mkdir $reports

# SHIFT MODE
# Shift is timed at FF alone, in a mode of its own beside the functional one.
set_mode shift
read_constraints $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
define_scene shift_ff -mode shift -liberty [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)]
set_mode func

# CONE
# The new netlist's cones of the changed registers, as eco/cone.py found them: registers, gates,
# each net's kind and the pins that join them.
set cone_registers {}
set cone_gates {}
set cone_nets [dict create]
set cone_pins {}
if {![file exists $::env(ECO_CONE)]} {
    stage_error "could not run: $::env(ECO_CONE) is missing"
}
set file [open $::env(ECO_CONE)]
while {[gets $file line] >= 0} {
    set fields [split $line \t]
    switch [lindex $fields 0] {
        register {lappend cone_registers [lrange $fields 1 end]}
        gate {lappend cone_gates [lrange $fields 1 end]}
        net {dict set cone_nets [lindex $fields 1] [lrange $fields 2 end]}
        connect {lappend cone_pins [lrange $fields 1 end]}
        default {stage_error "$::env(ECO_CONE): line not parsed: $line"}
    }
}
close $file
if {![llength $cone_registers]} {
    stage_error "$::env(ECO_CONE) names no register"
}

proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        stage_error "the database has no instance $name"
    }
    return $inst
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc driver_of {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return [$term getInst]
        }
    }
    return NULL
}

proc loads_of {net} {
    set loads {}
    foreach term [$net getITerms] {
        if {![$term isOutputSignal]} {
            lappend loads $term
        }
    }
    return $loads
}

# CLOCK ROOTS
# A clock net of the tree climbs through buffers and inverters to the clock port or to a clock gate.
proc clock_root {net} {
    while 1 {
        if {[llength [$net getBTerms]]} {
            return port
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return NULL
        }
        if {![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
            return $driver
        }
        set net [[lindex [lmap term [$driver getITerms] {
            if {[$term isInputSignal]} {set term} else continue
        }] 0] getNet]
    }
}

proc root_matches {root kind source} {
    if {$kind eq "port"} {
        return [expr {$root eq "port"}]
    }
    return [expr {$root ne "port" && $root ne "NULL" && [string map {\\ {}} [$root getName]] eq $source}]
}

# CLOCKS OF THE CHANGED REGISTERS
# A changed register keeps its clock, which must come from the clock gate that the new netlist
# names for it.
foreach register $cone_registers {
    lassign $register name - kind clock_kind clock_source
    if {$kind ne "changed"} {
        continue
    }
    set inst [find_inst $name]
    if {![root_matches [clock_root [[$inst findITerm CLK] getNet]] $clock_kind $clock_source]} {
        stage_error "[$inst getName] is not clocked from $clock_source as the new netlist has it"
    }
}

# EXTRACTED TIMING
# The port budgets count from the register nearest the mean clock arrival, so each mode's
# constraints are read again on the extracted wires.
proc extract {spef} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
    foreach scene {ss ff shift_ff} {
        read_spef -corner $scene $spef
    }
    set_mode shift
    read_constraints $::env(SHIFT_SDC)
    set_propagated_clock [all_clocks]
    set_mode func
    read_constraints $::env(FUNC_SDC)
    set_propagated_clock [all_clocks]
}

proc figures {} {
    return [list [worst_slack -max -scene ss] [worst_slack -min -scene ff] [worst_slack -min -scene shift_ff]]
}

extract $::env(FLOW_DIR)/5_3_eco_start.spef
set start_figures [figures]
puts [format "start: setup SS %.1f ps, hold FF %.1f ps, shift hold FF %.1f ps" {*}$start_figures]

# START STATE
# Every start cell is kept with its master, place and status, so that the report can tell what
# the ECO changed and the start cells can be locked around legalization.
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

# The cone is centred on the start registers that it reads and changes.
set anchors {}
dict for {net entry} $cone_nets {
    lassign $entry kind name
    if {$kind in {register macro}} {
        lappend anchors [centre [find_inst $name]]
    }
}
foreach register $cone_registers {
    lassign $register name - kind
    if {$kind eq "changed"} {
        lappend anchors [centre [find_inst $name]]
    }
}
set cone_centre [list [expr {[tcl::mathop::+ {*}[lmap point $anchors {lindex $point 0}]] / [llength $anchors]}] \
                      [expr {[tcl::mathop::+ {*}[lmap point $anchors {lindex $point 1}]] / [llength $anchors]}]]

# BOUNDARY NETS
# A register boundary takes the start register's net of the same pin, whose polarity the cone
# script has matched in both synthesis records. A port joins through a buffer at the port, since
# a switching port meets buffers alone, and the buffer nearest the cone is taken.
global_route -start_incremental

set touched [dict create]
set db_nets [dict create]
dict for {net entry} $cone_nets {
    lassign $entry kind name pin
    switch $kind {
        register - macro {
            set term [[find_inst $name] findITerm $pin]
            if {$term eq "NULL" || [$term getNet] eq "NULL"} {
                stage_error "$name has no net on $pin"
            }
            dict set db_nets $net [$term getNet]
        }
        port {
            set port [$block findBTerm $name]
            if {$port eq "NULL" || [$port getNet] eq "NULL"} {
                stage_error "no net at port $name"
            }
            set best NULL
            set best_distance Inf
            foreach term [loads_of [$port getNet]] {
                set inst [$term getInst]
                if {![string match BUF* [[$inst getMaster] getName]]} {
                    continue
                }
                set gap [distance [centre $inst] $cone_centre]
                if {$gap < $best_distance} {
                    set best $inst
                    set best_distance $gap
                }
            }
            if {$best eq "NULL"} {
                stage_error "port $name has no buffer to join the cone to"
            }
            dict set db_nets $net [[$best findITerm Y] getNet]
            puts "port $name joins the cone at [[[$best findITerm Y] getNet] getName] after [$best getName]"
        }
        new - gate {
            set created [odb::dbNet_create $block [db_name ${prefix}$net]]
            if {$created eq "NULL"} {
                stage_error "net ${prefix}$net exists already"
            }
            dict set db_nets $net $created
        }
        default {
            stage_error "net $net has an unknown kind $kind"
        }
    }
}

# NEW CELLS
# A new register keeps its name and becomes the scan flop that the release swaps it for.
set new_cells {}
set gate_names [dict create]
set new_registers {}
set changed_registers {}
foreach register $cone_registers {
    lassign $register name master kind clock_kind clock_source
    if {$kind eq "changed"} {
        lappend changed_registers [list [find_inst $name] $clock_kind $clock_source]
        continue
    }
    if {![regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} $master -> drive flavour]} {
        stage_error "new register $name is a $master, which has no scan twin"
    }
    set twin [$db findMaster SDFHx${drive}_$flavour]
    if {$twin eq "NULL" || [$block findInst $name] ne "NULL"} {
        stage_error "cannot add $name as SDFHx${drive}_$flavour"
    }
    set inst [odb::dbInst_create $block $twin [db_name $name]]
    lappend new_cells $inst
    lappend new_registers [list $inst $clock_kind $clock_source]
}
foreach gate $cone_gates {
    lassign $gate name master
    set cell [$db findMaster $master]
    if {$cell eq "NULL"} {
        stage_error "no master $master for $name"
    }
    set inst [odb::dbInst_create $block $cell [db_name ${prefix}$name]]
    if {$inst eq "NULL"} {
        stage_error "cannot add ${prefix}$name"
    }
    lappend new_cells $inst
    dict set gate_names $name $inst
}

# CONNECTIONS
# A changed register gives up its old data net. What drove that net alone is dead and goes below.
set dead_nets {}
foreach connection $cone_pins {
    lassign $connection name pin net
    if {[dict exists $gate_names $name]} {
        set inst [dict get $gate_names $name]
    } else {
        set inst [find_inst $name]
    }
    set term [$inst findITerm $pin]
    if {$term eq "NULL"} {
        stage_error "$name has no pin $pin"
    }
    set old [$term getNet]
    if {$old ne "NULL"} {
        if {[lsearch -exact $new_cells $inst] >= 0} {
            stage_error "new cell $name is joined twice at $pin"
        }
        lappend dead_nets $old
        dict set touched $old 1
        $term disconnect
    }
    $term connect [dict get $db_nets $net]
    dict set touched [dict get $db_nets $net] 1
}
foreach inst $new_cells {
    foreach term [$inst getITerms] {
        set type [[$term getMTerm] getSigType]
        if {$type in {POWER GROUND} || [[$term getMTerm] getName] in {CLK SE SI}} {
            continue
        }
        if {[$term getNet] eq "NULL" && ![$term isOutputSignal]} {
            stage_error "input [$inst getName]/[[$term getMTerm] getName] is left open"
        }
    }
}

# DEAD GATES
# A net that lost its last load takes its driver with it, back to the first net that still has
# other loads. Registers, macros and ports are never taken.
set removed_cells {}
set dead_nets [lsort -unique $dead_nets]
while {[llength $dead_nets]} {
    set net [lindex $dead_nets 0]
    set dead_nets [lrange $dead_nets 1 end]
    if {[llength [loads_of $net]] || [llength [$net getBTerms]]} {
        continue
    }
    set driver [driver_of $net]
    if {$driver ne "NULL"} {
        set master [$driver getMaster]
        if {[$master isBlock] || [string match SDF* [$master getName]] || [string match DFF* [$master getName]]} {
            continue
        }
        if {[lsearch -exact $new_cells $driver] >= 0} {
            stage_error "new gate [$driver getName] drives nothing"
        }
        foreach term [$driver getITerms] {
            if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
                lappend dead_nets [$term getNet]
                dict set touched [$term getNet] 1
            }
        }
        lappend removed_cells [$driver getName]
        odb::dbInst_destroy $driver
    }
    dict unset touched $net
    puts "removed dead net [$net getName]"
    odb::dbNet_destroy $net
}

# PLACES
# Each new cell aims at the mean of the pins that it is wired to: start cells where they stand,
# new cells where the last round put them. A start net counts at its driver, since its other
# loads stand wherever the release put them.
set aims [dict create]
foreach inst $new_cells {
    dict set aims $inst $cone_centre
}

proc settle_aims {rounds} {
    for {set round 0} {$round < $rounds} {incr round} {
        foreach inst $::new_cells {
            set points {}
            foreach term [$inst getITerms] {
                set net [$term getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
                    continue
                }
                set driver [driver_of $net]
                if {![$term isOutputSignal] && $driver ne "NULL" && [lsearch -exact $::new_cells $driver] < 0} {
                    lappend points [centre $driver]
                    continue
                }
                foreach other [$net getITerms] {
                    set cell [$other getInst]
                    if {$cell ne $inst} {
                        lappend points [expr {[dict exists $::aims $cell] ? [dict get $::aims $cell] : [centre $cell]}]
                    }
                }
            }
            if {[llength $points]} {
                set count [expr {double([llength $points])}]
                dict set ::aims $inst [list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / $count}] \
                                            [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / $count}]]
            }
        }
    }
}
settle_aims 30

# SCAN CHAINS
# Each chain is walked from its scan input, so that every scan flop knows its chain and the scan
# input after it. The hold and slew repairs left buffers and inverter pairs on some hops.
proc scan_followers {net} {
    set found {}
    set queue [list $net]
    set seen [dict create]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach term [loads_of $net] {
            set inst [$term getInst]
            set master [[$inst getMaster] getName]
            if {[[$term getMTerm] getName] eq "SI" && [string match SDFH* $master]} {
                lappend found $term
            } elseif {[regexp {^(BUF|INV|HB)} $master] && [[$inst findITerm Y] getNet] ne "NULL"} {
                lappend queue [[$inst findITerm Y] getNet]
            }
        }
    }
    return $found
}

set chain_of [dict create]
set chain_lengths {}
set next_input [dict create]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set previous NULL
    while 1 {
        set followers [scan_followers $net]
        if {[llength $followers] == 0} {
            break
        }
        if {[llength $followers] > 1 || [dict exists $chain_of [[lindex $followers 0] getInst]]} {
            stage_error "chain $chain forks or loops after [$net getName]"
        }
        set flop [[lindex $followers 0] getInst]
        dict set chain_of $flop $chain
        if {$previous ne "NULL"} {
            dict set next_input $previous [lindex $followers 0]
        }
        set previous $flop
        incr length
        set net [[$flop findITerm QN] getNet]
    }
    lappend chain_lengths $length
}
set shortest [tcl::mathfunc::min {*}$chain_lengths]
puts "start chains: $chain_lengths"
if {$shortest == 0 || [tcl::mathfunc::max {*}$chain_lengths] - $shortest > 1} {
    stage_error "the start chains are not balanced"
}

# Leaves of the clock tree that a new register can hang on: the nets below the clock port, or
# below its clock gate, that clock scan flops.
proc leaves_below {kind source} {
    set leaves {}
    foreach net [$::block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set flops {}
        foreach term [loads_of $net] {
            if {[[$term getMTerm] getName] eq "CLK" && [string match SDFH* [[[$term getInst] getMaster] getName]]} {
                lappend flops [$term getInst]
            }
        }
        if {[llength $flops] && [root_matches [clock_root $net] $kind $source]} {
            lappend leaves [list $net $flops]
        }
    }
    return $leaves
}

# NEW REGISTERS ON THE TREE AND IN THE CHAINS
# A new register hangs on the leaf nearest its aim that holds two consecutive flops of a chain of
# the shorter length. It enters the chain between them, so that both new hops stay on one leaf
# and the chains still differ by at most one flop. It takes the scan input of the second flop,
# hold buffers and all, and feeds that flop itself.
set scan_hops {}
foreach register $new_registers {
    lassign $register inst kind source
    set aim [dict get $aims $inst]
    set ranked {}
    foreach leaf [leaves_below $kind $source] {
        lassign $leaf net flops
        set nearest [tcl::mathfunc::min {*}[lmap flop $flops {distance [centre $flop] $aim}]]
        lappend ranked [list $nearest $net $flops]
    }
    set chosen {}
    foreach leaf [lsort -real -index 0 $ranked] {
        lassign $leaf - net flops
        set pairs {}
        foreach flop $flops {
            if {![dict exists $next_input $flop] || [lindex $chain_lengths [dict get $chain_of $flop]] != $shortest} {
                continue
            }
            set after [[dict get $next_input $flop] getInst]
            if {[lsearch -exact $flops $after] >= 0} {
                lappend pairs [list [expr {[distance [centre $flop] $aim] + [distance [centre $after] $aim]}] $flop]
            }
        }
        if {[llength $pairs]} {
            set chosen [list $net [lindex [lsort -real -index 0 $pairs] 0 1]]
            break
        }
    }
    if {![llength $chosen]} {
        stage_error "no leaf for [$inst getName] holds two consecutive flops of a chain of $shortest"
    }
    lassign $chosen leaf before
    set input [dict get $next_input $before]
    set after [$input getInst]
    set chain [dict get $chain_of $before]
    lset chain_lengths $chain [expr {$shortest + 1}]
    set shortest [tcl::mathfunc::min {*}$chain_lengths]

    [$inst findITerm CLK] connect $leaf
    [$inst findITerm SE] connect [[$before findITerm SE] getNet]
    set hop [$input getNet]
    $input disconnect
    [$inst findITerm SI] connect $hop
    set output [[$inst findITerm QN] getNet]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block [db_name "[string map {\\ {}} [$inst getName]]_scan"]]
        [$inst findITerm QN] connect $output
    }
    $input connect $output
    foreach net [list $leaf [[$before findITerm SE] getNet] $hop $output] {
        dict set touched $net 1
    }
    lappend scan_hops [$inst findITerm SI] $input
    puts [format "%s: aim (%.1f %.1f) um, on leaf %s at %.1f um, in chain %d between %s and %s" [$inst getName] \
              [um [lindex $aim 0]] [um [lindex $aim 1]] [$leaf getName] [um [distance [centre $before] $aim]] $chain \
              [$before getName] [$after getName]]
}
puts "chains: $chain_lengths"
settle_aims 10

# FREE SITES
# The rows are full of fill. A new cell takes the nearest sites that hold fill alone, so that it
# never stands in a halo or a blockage, and only the fill under it goes. No gap of one site is
# left beside it.
proc is_fill {inst} {
    return [expr {[[$inst getMaster] getType] eq "CORE_SPACER"}]
}

set row_cells [dict create]
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_cells $inst] >= 0 || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax] [is_fill $inst] $inst]
}

proc fill_runs {row} {
    set site_width [[$row getSite] getWidth]
    set bbox [$row getBBox]
    set cells [lsort -integer -index 0 [expr {[dict exists $::row_cells [$bbox yMin]] ? [dict get $::row_cells [$bbox yMin]] : {}}]]
    set runs {}
    set start [$bbox xMin]
    set fill {}
    foreach cell $cells {
        lassign $cell x_min x_max filler inst
        if {$x_max <= [$bbox xMin] || $x_min >= [$bbox xMax]} {
            continue
        }
        if {$filler} {
            lappend fill $cell
            continue
        }
        if {$x_min > $start} {
            lappend runs [list $start $x_min $fill]
        }
        set start [expr {max($start, $x_max)}]
        set fill {}
    }
    if {[$bbox xMax] > $start} {
        lappend runs [list $start [$bbox xMax] $fill]
    }
    return $runs
}

proc fill_under {fill x width} {
    set covered 0
    foreach cell $fill {
        lassign $cell x_min x_max
        set covered [expr {$covered + max(0, min($x_max, $x + $width) - max($x_min, $x))}]
    }
    return $covered
}

set removed_fill {}
set rows [$block getRows]
proc place_new {inst aim} {
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set best {}
    set best_cost Inf
    foreach row $::rows {
        set bbox [$row getBBox]
        if {[$bbox yMax] - [$bbox yMin] != $height} {
            continue
        }
        set dy [expr {abs(([$bbox yMin] + [$bbox yMax]) / 2 - [lindex $aim 1])}]
        if {$dy >= $best_cost} {
            continue
        }
        set site_width [[$row getSite] getWidth]
        foreach run [fill_runs $row] {
            lassign $run start end fill
            if {$end - $start < $width} {
                continue
            }
            set want [expr {[lindex $aim 0] - $width / 2}]
            set x [expr {[$bbox xMin] + round(double($want - [$bbox xMin]) / $site_width) * $site_width}]
            set x [expr {min(max($x, $start), $end - $width)}]
            # No gap of one site on either side.
            if {$x - $start == $site_width} {
                set x $start
            }
            if {$end - $x - $width == $site_width} {
                set x [expr {$end - $width}]
                if {$x - $start == $site_width} {
                    continue
                }
            }
            set cost [expr {$dy + abs($x + $width / 2 - [lindex $aim 0])}]
            if {$cost < $best_cost && [fill_under $fill $x $width] == $width} {
                set best [list $row $x $fill]
                set best_cost $cost
            }
        }
    }
    if {![llength $best]} {
        stage_error "no free run of sites for [$inst getName]"
    }
    lassign $best row x fill
    set y [[$row getBBox] yMin]
    foreach cell $fill {
        lassign $cell x_min x_max - filler
        if {$x_max > $x && $x_min < $x + $width} {
            lappend ::removed_fill [$filler getName]
            set cells [dict get $::row_cells $y]
            set cells [lsearch -all -inline -not -exact $cells $cell]
            dict set ::row_cells $y $cells
            odb::dbInst_destroy $filler
        }
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict lappend ::row_cells $y [list $x [expr {$x + $width}] 0 $inst]
    return [expr {$best_cost / double([$::block getDbUnitsPerMicron])}]
}

set by_size [lsort -decreasing -command {apply {{a b} {
    expr {[[$a getMaster] getWidth] - [[$b getMaster] getWidth]}
}}} $new_cells]
foreach inst $by_size {
    set off [place_new $inst [dict get $aims $inst]]
    if {$off > 5.0} {
        puts [format "%s stands %.1f um from its aim" [$inst getName] $off]
    }
}
global_connect

# LEGALIZATION
# Start cells are locked while the placer checks the new ones, and take their own status back after.
proc legalize {} {
    foreach inst [$::block getInsts] {
        if {[dict exists $::start_cells [$inst getName]]} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[dict exists $::start_cells $name]} {
            $inst setPlacementStatus [lindex [dict get $::start_cells $name] 2]
        }
    }
    check_placement
    foreach inst $::new_cells {
        foreach term [$inst getITerms] {
            if {[$term getNet] ne "NULL" && ![[$term getNet] isSpecial]} {
                dict set ::touched [$term getNet] 1
            }
        }
    }
}
legalize

# ROUTES OF CHANGED NETS
# Every net whose pins changed is routed again; the rest keep their wires.
set rerouted [dict create]
proc reroute {} {
    foreach net [dict keys $::touched] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        dict set ::rerouted [$net getName] 1
    }
    set ::touched [dict create]
    global_route -end_incremental -congestion_report_file $::reports/congestion.rpt
    lassign [split $::signal_layers -] bottom_layer top_layer
    detailed_route -output_drc $::reports/drc.rpt -bottom_routing_layer $bottom_layer \
        -top_routing_layer $top_layer -verbose 1
    if {[file size $::reports/drc.rpt] > 0} {
        set file [open $::reports/drc.rpt]
        set count [regexp -all {violation type} [read $file]]
        close $file
        stage_error "detailed route left $count violations, see $::reports/drc.rpt"
    }
}
reroute

# TIMING OF THE NEW CELLS
# The new cells' own ends are read in every scene: the data inputs of the new and changed
# registers and both new scan hops. Hold is repaired with buffers on the failing pin, to the
# release's ECO margin, and only those nets are routed again.
set endpoints {}
foreach register $new_registers {
    lassign $register inst
    lappend endpoints [$inst findITerm D]
}
foreach changed $changed_registers {
    lappend endpoints [[lindex $changed 0] findITerm D]
}
lappend endpoints {*}$scan_hops

proc pin_name {term} {
    return "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

proc pin_slack {term scene side} {
    with_output_to_variable text {report_checks -to [get_pins [pin_name $term]] -path_delay $side -scenes $scene -format end}
    if {![regexp {([-0-9.]+) \((MET|VIOLATED)\)} $text -> slack]} {
        stage_error "no $side path to [pin_name $term] in $scene"
    }
    return $slack
}

set hold_buffer BUFx2_ASAP7_75t_R
set hold_rounds 4
for {set round 0} {1} {incr round} {
    extract $::env(FLOW_DIR)/5_3_eco.spef
    set short {}
    foreach term $endpoints {
        set slacks [list [pin_slack $term ss max] [pin_slack $term ff min] [pin_slack $term shift_ff min]]
        dict set end_slacks [pin_name $term] $slacks
        puts [format "%-48s setup SS %7.1f  hold FF %7.1f  shift hold FF %7.1f" [pin_name $term] {*}$slacks]
        if {[lindex $slacks 0] < 0} {
            stage_error "setup at SS fails at [pin_name $term]"
        }
        if {min([lindex $slacks 1], [lindex $slacks 2]) < $eco_hold_margin} {
            lappend short $term
        }
    }
    if {![llength $short]} {
        break
    }
    if {$round == $hold_rounds} {
        stage_error "hold at [join [lmap term $short {pin_name $term}]] stays under $eco_hold_margin ps"
    }
    global_route -start_incremental
    foreach term $short {
        lassign [$term getAvgXY] - x y
        set buffer [insert_buffer -buffer_cell $hold_buffer -load_pins [get_pins [pin_name $term]] \
                        -buffer_name ${prefix}_hold -net_name ${prefix}_hold -location [list [um $x] [um $y]]]
        if {[catch {get_full_name $buffer} name]} {
            set name [$buffer getName]
        }
        set inst [find_inst $name]
        lappend new_cells $inst
        place_new $inst [list $x $y]
        foreach pin [$inst getITerms] {
            if {[$pin getNet] ne "NULL" && ![[$pin getNet] isSpecial]} {
                dict set touched [$pin getNet] 1
            }
        }
    }
    legalize
    reroute
}
set eco_figures [figures]
puts [format "after the ECO: setup SS %.1f ps, hold FF %.1f ps, shift hold FF %.1f ps" {*}$eco_figures]
if {[lindex $eco_figures 0] < 0 || [lindex $eco_figures 1] < 0 || [lindex $eco_figures 2] < 0} {
    stage_error "the ECO left a timing violation"
}

# REPORT
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        incr added
        continue
    }
    lassign [dict get $start_cells $name] master location
    if {[[$inst getMaster] getName] ne $master} {
        incr resized
    }
    if {[$inst getLocation] ne $location} {
        incr moved
    }
}
set removed [expr {[llength $removed_cells] + [llength $removed_fill]}]
set report [open $reports/eco.txt w]
puts $report "cells added $added"
puts $report "cells removed $removed ([llength $removed_cells] dead, [llength $removed_fill] fill)"
puts $report "cells resized $resized"
puts $report "cells moved $moved"
puts $report "nets rerouted [dict size $rerouted]"
puts $report [format "%-22s %10s %10s" slack_ps start eco]
foreach label {"setup SS func" "hold FF func" "hold FF shift"} start $start_figures eco $eco_figures {
    puts $report [format "%-22s %10.1f %10.1f" $label $start $eco]
}
puts $report [format "%-48s %7s %7s %7s" end setup_ss hold_ff shift_ff]
dict for {name slacks} $end_slacks {
    puts $report [format "%-48s %7.1f %7.1f %7.1f" $name {*}$slacks]
}
foreach name $removed_cells {
    puts $report "dead $name"
}
foreach name $removed_fill {
    puts $report "fill $name"
}
close $report
puts [exec cat $reports/eco.txt]

# The final stage fills the rows again, as it does for the release.
remove_fillers
write_db $::env(ECO_ODB)
