# SCAN CHAINS
# The scan flops are cut by x into equal groups, one chain each, and every chain runs south
# to north in bands, turning at each band's end. The synchronizer's two flops with an
# asynchronous clear have no scan twin and stay off the chains.
set band_height 2.7
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend flops [list $inst [um $x] [um $y]]
    }
}
set flops [lsort -real -index 1 $flops]
set count [llength $flops]
if {$count < $scan_chains} {
    stage_error "$count scan flops for $scan_chains chains"
}

proc net_of {term name} {
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $term connect $net
    }
    return $net
}

# A constant that only the scan outputs read goes with them.
proc remove_dead_driver {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set loads 0
        set driver NULL
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            } else {
                incr loads
            }
        }
        if {$loads || $driver eq "NULL"} {
            return
        }
        set inputs {}
        foreach term [$driver getITerms] {
            if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
                lappend inputs [$term getNet]
            }
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : "NULL"}]
    }
}

set chain_file [open $::env(FLOW_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {$chain * $count / $scan_chains}]
    set last [expr {($chain + 1) * $count / $scan_chains - 1}]
    set members {}
    foreach flop [lrange $flops $first $last] {
        lassign $flop inst x y
        set band [expr {int(floor($y / $band_height))}]
        lappend members [list $inst [expr {$band % 2 ? -$x : $x}] $band]
    }
    set members [lsort -real -index 1 $members]
    set members [lsort -integer -index 2 $members]

    # A chain must not end on a stage of the reset synchronizer, whose output would then
    # leave by a scan output as well.
    while {[string match u_reset.* [[lindex $members end 0] getName]] && [llength $members] > 1} {
        set members [linsert [lrange $members 0 end-1] end-1 [lindex $members end]]
    }

    set scan_input [$block findBTerm "scan_in\[$chain\]"]
    set scan_output [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_input eq "NULL" || $scan_output eq "NULL"} {
        stage_error "no scan_in or scan_out port for chain $chain"
    }
    set previous [net_of $scan_input "scan_in\[$chain\]"]
    foreach member $members {
        set inst [lindex $member 0]
        [$inst findITerm SI] connect $previous
        set previous [net_of [$inst findITerm QN] "[$inst getName]_scan"]
    }
    set old [$scan_output getNet]
    $scan_output disconnect
    remove_dead_driver $old
    $scan_output connect $previous
    set ends [lmap end {0 end} {string map {\\ {}} [[lindex $members $end 0] getName]}]
    puts $chain_file "chain $chain [llength $members] [join $ends]"
}
close $chain_file
puts "stitched $count scan flops into $scan_chains chains"
