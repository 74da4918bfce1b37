set timing_corners {ss ff}
source flow/setup.tcl
source flow/settings.tcl
source flow/clock_arrival.tcl

read_db $::env(CTS_ODB)
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $::env(PNR_DONT_USE)
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set reports $::env(FLOW_DIR)/reports/5_1_grt
file mkdir $reports
# The router writes a congestion report only where it finds congestion.
file delete $reports/congestion.rpt $reports/congestion_repaired.rpt

# GLOBAL ROUTE
foreach {layers adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing

# PORT BUDGETS
# Read again on the routed estimate, so that the port delays count from the register nearest
# the mean clock arrival on these wires, as sign-off counts them.
read_constraints $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
puts [format "after global route: setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]

# SRAM CLOCK TAPS
# The placement estimate can misjudge a long SRAM clock branch by over 20 ps, where the global
# route comes within about 5 ps of extraction. A branch that the route took out of its window
# is hung again on taps measured here.
tune_macro_clocks [macro_clock_branches] $macro_tap_trials -global_routing

# TIMING REPAIR
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $route_hold_margin {*}$::env(HOLD_OPTIONS)

# POWER RECOVERY
# The engines' cones include the reset buffers of their registers, and recovery sizes cells down
# without looking at slew limits (a reset inverter went from x5 to x1 under 24 loads, 0.42 ns
# at SS), so the limits are repaired once more.
source flow/recover.tcl
repair_design

# PORT BUFFERS
# Repair may take out the buffer at a port, and every switching port must meet buffers or
# inverters alone, so a buffer goes back wherever other logic meets a port.
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$port getSigType] ne "SIGNAL" || [$net getSigType] eq "CLOCK"} {
        continue
    }
    set logic 0
    foreach term [$net getITerms] {
        if {![regexp {^(BUF|INV|HB)} [[[$term getInst] getMaster] getName]] &&
            ([$port getIoType] eq "INPUT" || [$term isOutputSignal])} {
            incr logic
        }
    }
    if {!$logic} {
        continue
    }
    set name [string map {[ _ ] {}} [$port getName]]
    insert_buffer -net [$net getName] -buffer_cell $port_buffer -buffer_name ${name}_port -net_name ${name}_port
    puts "buffer put back at [$port getName]"
}

detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt

# ANTENNAS
# The kit's technology LEF states no antenna rules, so this only proves that none apply.
set antennas [check_antennas -report_file $reports/antennas.txt]
if {$antennas > 0} {
    stage_error "$antennas antenna violations after global route"
}

# CHECKS
source flow/macro_check.tcl
check_constrained

write_db $::env(GRT_ODB)
write_def $::env(GRT_DEF)

# REPORTS
estimate_parasitics -global_routing
report_clock_arrivals $reports/arrivals.txt
set report_stage 5_1_grt
source flow/reports.tcl
