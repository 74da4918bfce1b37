include = "signoff/rau.limits.toml"
name = "rau_eco"
design = "build/eco/late_framing/source/design.json"

# The late framing ECO on release 1.1's routed database: files.synth is the patched RTL's netlist.
[files]
synth = "build/eco/late_framing/synth/rau.v"
def = "build/eco/late_framing/flow/final/rau.def"
gds = "build/eco/late_framing/flow/final/rau.gds"

# FROZEN LAYOUT
[frozen]
start = "build/flow/final/rau.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "u_sched.drain_status[4]$_DFF_P__5230",  # tie cell of status bit 4's constant, dead once the flag drives it
  "u_sched.late_framing$_DFFE_PP_",        # the new flag register, a sink of the free clock tree
]
reason = "a functional ECO keeps release 1.1's ports, pins, outline, placement and clock tree; the late framing flag adds one register to the free tree and removes the tie cell that held status bit 4 at 0"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/rau_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rau_shift.sdc"]

# MACROS
# make macro-libs writes each Liberty without its power groups, so that power.macro_mw alone
# counts the SRAMs. The kit's SRAM views have one Liberty for every corner.
[[macro]]
name = "fakeram_256x128"
lib = { slow = "build/macro_libs/fakeram_256x128.lib", typical = "build/macro_libs/fakeram_256x128.lib", fast = "build/macro_libs/fakeram_256x128.lib" }

[[macro]]
name = "fakeram7_256x256"
lib = { slow = "build/macro_libs/fakeram7_256x256.lib", typical = "build/macro_libs/fakeram7_256x256.lib", fast = "build/macro_libs/fakeram7_256x256.lib" }

# The kit's model of this register file has other ports than its LEF and Liberty.
[[macro]]
name = "fakeregfile_64x64"
lib = { slow = "build/macro_libs/fakeregfile_64x64.lib", typical = "build/macro_libs/fakeregfile_64x64.lib", fast = "build/macro_libs/fakeregfile_64x64.lib" }
model = ["model/macros/fakeregfile_64x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by location after the first global placement, and stitched again along the clock tree in the clock tree stage"

# HAND-OFF VIEWS
# The ECO keeps the release's LEF, so the top reads only the new timing models.
[[rebuilt]]
committed = "views/rau.lef"
built = "build/eco/late_framing/views/rau.lef"

[[rebuilt]]
committed = "views/rau_eco_ss.lib"
built = "build/eco/late_framing/views/rau_ss.lib"

[[rebuilt]]
committed = "views/rau_eco_ff.lib"
built = "build/eco/late_framing/views/rau_ff.lib"

# ECO SIZE
# The cones of the changed registers hold 67 gates and the new flag register, and one tie cell dies,
# against 300 changed cells (0.5% of release 1.1's 58,422) and 600 rerouted nets (1% of the nets)
# that the change was given. The flag's cone takes the drain start, which also starts the short
# record's drain. The bounds are tightened to the cone, with room for ten repair cells and for the
# router's neighbours.
[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_removed + cells_resized"
max = 80

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 120
