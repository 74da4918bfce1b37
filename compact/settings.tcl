# FLOORPLAN
set utilization 0.68             ;# cells as scan flops plus macros, over the core, at the first synthesis
set core_rows 471                ;# core 254.070 x 127.170 um, die 256.230 x 129.330 um
set core_sites 4705
set core_aspect {1.8 2.2}
set macro_channels {10.206 5.130 10.206 19.980}  ;# K, Q, V and O, for 534, 267, 534 and 1,046 pin wires
set least_channel_rows 8.0      ;# um, so the Q channel is for routing alone

# SPARE CELLS
set spare_cell_pitch 22.0        ;# um between lattice points, the fewest groups in a sweep of 19 to 30 um
set spare_cell_reach 15.0        ;# um from a register's centre to the nearest group centre

# POWER GRID
# Over the macros M6 is the only horizontal signal layer, and each stack row under an M8 strap
# takes M6 tracks. The SRAMs draw at most 1.8 mW each, which one row of cuts carries.
set macro_stack_rows 1

# GLOBAL ROUTE
# The first trial overflowed by one track on eight M6 edges over the K pair and the register
# file, where M6 is the only horizontal layer, while M6 as a whole was 27% used.
set route_adjustments {M2 0.15 M3-M5 0.2 M6 0.1 M7 0.2}

# CLOCK TREE
# The SRAM clock branches start on BUFx8, so that their taps are chosen for a slower buffer and the
# ECO can size a branch up as well as down once routing has moved its lead. With BUFx16f the ECO
# could only delay a branch, and the V bank B branch, at 32.5 ps after global route, ended at
# 30.0 ps against its window of 32 to 48 ps.
set macro_clock_buffer BUFx8_ASAP7_75t_L

# ECO
# The repaired RTL's routed layout read 27.8 ps of register skew at SS against the tree's bound of 25.
set eco_skew_target 22.0         ;# ps at SS, under the tree's bound for what the new routes add
