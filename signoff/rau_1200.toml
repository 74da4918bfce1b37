include = "signoff/rau_1200.limits.toml"
design = "build/eco/late_framing/source/design.json"

# The patched RTL of release 1.2, synthesized and laid out at 833 ps.
[files]
synth = "build/grade_1200/synth/rau.v"
def = "build/grade_1200/flow/final/rau.def"
gds = "build/grade_1200/flow/final/rau.gds"

# FOOTPRINT
[frozen]
start = "build/flow/final/rau.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the grade drops into the top's floorplan and ring abutment in place of the base part, so its die, pins and pin order stay those of release 1.1's final layout; cells, clock tree and wiring are built anew at 833 ps"

# WORKLOAD
# The bench clocks at 943 ps unless told otherwise.
[power]
workload = "test=workload +period_ns=0.833"

# MODES
# Shift timing does not change with the grade.
[[mode]]
name = "func"
sdc = ["constraints/rau_1200_func.sdc"]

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
# The grade keeps the release's LEF, so the top reads only the new timing models.
[[rebuilt]]
committed = "views/rau.lef"
built = "build/grade_1200/views/rau.lef"

[[rebuilt]]
committed = "views/rau_1200_ss.lib"
built = "build/grade_1200/views/rau_ss.lib"

[[rebuilt]]
committed = "views/rau_1200_ff.lib"
built = "build/grade_1200/views/rau_ff.lib"
