set timing_corners {ss ff}
source flow/setup.tcl
source flow/settings.tcl

read_db $::env(PLACE_ODB)
read_constraints $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(PNR_DONT_USE)
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# The platform's clock wire values are those of M2. The tree is routed mostly on M5.
set_wire_rc -clock -layer $clock_wire_layer

# SRAM CLOCK PINS
# The tree builder would clock the SRAMs from a tree of their own, far from the registers that
# feed them. Their clock pins come off clk for the tree and are hung on the register tree after it.
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getSigType] eq "CLOCK" && [$term getNet] ne "NULL"} {
            lappend macro_clock_pins $term
            $term disconnect
        }
    }
}
puts "[llength $macro_clock_pins] SRAM clock pins taken off the clock net"

# REGISTER TREE
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer {*}$::env(TREE_OPTIONS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source flow/clock_arrival.tcl

# SRAM CLOCK BRANCHES
# Each SRAM clock pin gets a buffer of its own, hung on the tree net whose arrival brings the pin
# in a little ahead of the mean register arrival at SS. Hold into the SRAM inputs then needs few
# buffers, and the read side has the slack to pay for it.
set target [expr {[mean_register_arrival ss] - $macro_clock_lead}]
set buffer_master [[ord::get_db] findMaster $macro_clock_buffer]
set taps [clock_taps ss]

set branches {}
set taken {}
foreach term $macro_clock_pins {
    set inst [$term getInst]
    lassign [$term getAvgXY] - pin_x pin_y
    set tap [lindex [ranked_taps $taps $target $pin_x $pin_y $macro_buffer_guess $taken] 0]
    lappend taken [lindex $tap 0]
    set name "[$inst getName]_[[$term getMTerm] getName]"
    set buffer [odb::dbInst_create $block $buffer_master ${name}_buffer]
    hang_macro_buffer $buffer $tap
    set branch [odb::dbNet_create $block ${name}_clock]
    $branch setSigType CLOCK
    [$buffer findITerm Y] connect $branch
    $term connect $branch
    lappend branches $term $buffer
}
global_connect
estimate_parasitics -placement
tune_macro_clocks $branches $macro_tap_trials -placement
detailed_placement

# SCAN CHAINS
source flow/scan_order.tcl
estimate_parasitics -placement

# PORT BUDGETS
# The constraints are read again on the built tree, so that the port delays count from the mean
# register arrival at each corner.
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
file mkdir $::env(FLOW_DIR)/reports/4_cts
report_clock_arrivals $::env(FLOW_DIR)/reports/4_cts/arrivals_before_repair.txt

# TIMING REPAIR
repair_design
repair_timing -setup
set before [lmap inst [$block getInsts] {$inst getName}]
repair_timing -hold -hold_margin $tree_hold_margin {*}$::env(HOLD_OPTIONS)
detailed_placement
check_placement
count_macro_hold_buffers $before $::env(FLOW_DIR)/reports/4_cts/macro_hold.txt

# CHECKS
source flow/macro_check.tcl
check_constrained

write_db $::env(CTS_ODB)
write_def $::env(CTS_DEF)
write_verilog $::env(CTS_NETLIST)

# REPORTS
estimate_parasitics -placement
report_clock_arrivals $::env(FLOW_DIR)/reports/4_cts/arrivals.txt
set report_stage 4_cts
source flow/reports.tcl
