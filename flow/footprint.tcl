set frozen_pins_lef views/rau.lef  ;# release 1.1's pins, which the top's floorplan and ring abutment use
