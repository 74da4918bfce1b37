# FLOORPLAN
set utilization 0.54             ;# cells as scan flops plus macros, over the core, at RTL freeze
set utilization_drift 0.02       ;# the most that a later netlist may move it
set core_rows 528                ;# frozen outline, core 285.012 x 142.560 um
set core_sites 5278
set core_margin 1.08
set core_aspect {1.9 2.1}       ;# long side west to east
set macro_channels {19.98 19.98 19.98 19.98}  ;# K, Q, V and O, pin edge to pin edge, 370 sites each
set macro_back_gap 1.08
set macro_halo 1.08
set west_strip_share 0.6
set least_strip 8.0
set channel_mouth 8.0
set test_pin_span 40.0
set ring_pin_pitch 0.192         ;# four M4 tracks
set ring_pin_size {0.084 0.024}  ;# across the edge and along it, M4 at its least area
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# POWER GRID
set supply_layers {M8 M9}
set peak_watts_per_um2 3.2e-6    ;# five times the logic's average at the workload (run route-11)
set grid_drop_share 0.5          ;# of the 2% budget, for the estimate at the peak
set rail_width 0.018
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_strap_pitch 5.4
set m8_strap_pitch 8.1
set strap_width 1.6              ;# M8 and M9
set macro_strap_pitch 2.4
set stack_cut_pitch 0.114
set stack_columns 1
set stack_rows 4
set macro_stack_rows 4
set v1_keepout 0.030             ;# corner to corner, from a stack's V1 cut

# PLACEMENT
set place_density 0.70

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7

# SCAN
set scan_chains 16

# CLOCK TREE
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set macro_clock_buffer BUFx16f_ASAP7_75t_L
set macro_clock_lead 40.0        ;# SRAM clock pins ahead of the mean register arrival at SS, ps
set macro_clock_window 8.0       ;# ps either side of that lead
set macro_tap_trials 100        ;# taps measured for an SRAM branch that misses its window
set tree_hold_margin 10.0        ;# ps on the placement estimate, the ECO's own target
set setup_margin 20.0            ;# ps at global route, for what extraction adds
set port_buffer BUFx4_ASAP7_75t_R
set macro_buffer_guess 20.0      ;# ps, before it is measured
set tap_distance_cost 0.1        ;# ps per um of wire to the tap

# GLOBAL ROUTE
set route_adjustments {M2 0.15 M3-M7 0.2}
set route_hold_margin 12.5       ;# ps, the ECO's target and 2.5 ps by which extraction can read worse
set engine_stage_margin 60.0     ;# ps of setup repair in the engines' own cones
set recovery_gap 30.0            ;# ps over each engine's worst stage
set recovery_step 10.0           ;# ps over that floor before a stage is recovered, 10 under the spread limit

# ECO
set eco_hold_margin 10.0         ;# ps on the router's extraction, about 4 ps over sign-off's

# FILL
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# LEVEL SETTINGS
# A sign-off level built from these scripts, such as a speed grade, may replace values above.
if {[info exists ::env(LEVEL_SETTINGS)] && $::env(LEVEL_SETTINGS) ne ""} {
    source $::env(LEVEL_SETTINGS)
}
