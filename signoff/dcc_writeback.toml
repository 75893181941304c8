# Sign-off of the dcc_writeback partition. Paths and lists that follow the implementation;
# the specification's part is in the locked signoff/dcc_writeback.limits.toml.
include = "signoff/dcc_writeback.limits.toml"
design = "designs/dcc_writeback.json"

[files]
synth = "build/dcc_writeback/synth.v"
def = "build/dcc_writeback/final.def"
gds = "build/dcc_writeback/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.v"]

[[mode]]
name = "func"
sdc = ["constraints/dcc_writeback.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dcc_writeback.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the 12 scan chains are stitched by placement after the first global placement; the RTL ties scan_out low and leaves scan_in unread"
