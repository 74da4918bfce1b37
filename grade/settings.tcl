# ECO
set eco_setup_margin 5.0         ;# ps on the router's extraction, for what sign-off reads worse
