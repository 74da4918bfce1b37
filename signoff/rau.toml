include = "signoff/rau.limits.toml"
design = "design.json"

[files]
synth = "build/synth/rau.v"
def = "build/flow/final/rau.def"
gds = "build/flow/final/rau.gds"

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
[[rebuilt]]
committed = "views/rau.lef"
built = "build/views/rau.lef"

[[rebuilt]]
committed = "views/rau_ss.lib"
built = "build/views/rau_ss.lib"

[[rebuilt]]
committed = "views/rau_ff.lib"
built = "build/views/rau_ff.lib"
