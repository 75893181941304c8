# Sign-off of the dcc_slice partition. Paths and lists that follow the implementation;
# the specification's part is in the locked signoff/dcc_slice.limits.toml.
include = "signoff/dcc_slice.limits.toml"
design = "designs/dcc_slice.json"

[files]
synth = "build/dcc_slice/synth.v"
def = "build/dcc_slice/final.def"
gds = "build/dcc_slice/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.v"]

[[mode]]
name = "func"
sdc = ["constraints/dcc_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dcc_slice.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the 16 scan chains are stitched by placement after the first global placement; the RTL ties scan_out low and leaves scan_in unread"
