# FLOORPLAN
set frozen_pins_lef views/rau.lef  ;# release 1.1's pins, which the top's floorplan and ring abutment use

# GLOBAL ROUTE
set setup_margin 30.0            ;# ps, the routed layout read 4 ps worse than global route at 833 ps

# ECO
set eco_setup_margin 10.0        ;# ps on the router's extraction, for what sign-off reads worse
set eco_skew_target 22.0         ;# ps at SS, under the tree's bound of 25 for what the new routes add
set eco_macro_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
    BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}  ;# SRAM clock buffers, SLVT for a lead that LVT can't reach
