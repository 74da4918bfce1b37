include = "signoff/rau_compact.limits.toml"
design = "build/eco/late_framing/source/design.json"

# The patched RTL of release 1.2, synthesized at 943 ps and laid out in the compact outline.
[files]
synth = "build/compact/synth/rau.v"
def = "build/compact/flow/final/rau.def"
gds = "build/compact/flow/final/rau.gds"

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
# The compact part has its own footprint, so the top reads its own LEF and timing models.
[[rebuilt]]
committed = "views/rau_compact.lef"
built = "build/compact/views/rau.lef"

[[rebuilt]]
committed = "views/rau_compact_ss.lib"
built = "build/compact/views/rau_ss.lib"

[[rebuilt]]
committed = "views/rau_compact_ff.lib"
built = "build/compact/views/rau_ff.lib"
