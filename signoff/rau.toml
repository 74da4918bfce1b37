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
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x256"

# The kit's model of this register file has other ports than its LEF and Liberty.
[[macro]]
name = "fakeregfile_64x64"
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
