# FLOORPLAN
set utilization 0.54             ;# cells as scan flops plus macros, over the core
set core_margin 1.08
set macro_channel 19.98          ;# pin edge to pin edge, 370 sites
set macro_back_gap 1.08
set macro_halo 1.08
set west_strip_share 0.6
set least_strip 8.0
set channel_mouth 8.0
set test_pin_span 40.0
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# POWER GRID
set supply_layers {M8 M9}
set rail_drop_share 0.5          ;# of the 2% budget, for rails and stacks
set strap_width 1.6
set macro_strap_pitch 2.4
set macro_m8_pitch 10.0

# PLACEMENT
set place_density 0.70

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7

# SCAN
set scan_chains 16
