# FLOORPLAN
set frozen_pins_lef views/rau.lef  ;# release 1.1's pins, which the top's floorplan and ring abutment use

# GLOBAL ROUTE
set setup_margin 30.0            ;# ps, the routed layout read 4 ps worse than global route at 833 ps

# ECO
set eco_setup_margin 10.0        ;# ps on the router's extraction, for what sign-off reads worse
