# Sign-off of the top level. Paths and lists that follow the implementation;
# the specification's part is in the locked signoff/kelson_dcc.limits.toml.
# The partitions are hardened blocks: run signoff/dcc_slice.toml and
# signoff/dcc_writeback.toml whole first.
include = ["signoff/kelson_dcc.limits.toml", "signoff/kelson_dcc.bumps.toml"]
design = "designs/kelson_dcc.json"
# The timing audit runs on one thread for about an hour at this level.
# Six times the default time-outs keeps every check's limit at more than
# twice its longest run on any machine so far (runs/signoff_release.rst).
patience = 6

[files]
synth = "build/kelson_dcc/synth.v"
def = "build/kelson_dcc/final.def"
gds = "build/kelson_dcc/final.gds"

# hardened partitions
[[macro]]
name = "dcc_slice"
lef = "build/dcc_slice/views/dcc_slice.lef"
gds = "build/dcc_slice/final.gds"
lib = { slow = "build/dcc_slice/views/dcc_slice_slow.lib", typical = "build/dcc_slice/views/dcc_slice_typical.lib", fast = "build/dcc_slice/views/dcc_slice_fast.lib" }

[[macro]]
name = "dcc_writeback"
lef = "build/dcc_writeback/views/dcc_writeback.lef"
gds = "build/dcc_writeback/final.gds"
lib = { slow = "build/dcc_writeback/views/dcc_writeback_slow.lib", typical = "build/dcc_writeback/views/dcc_writeback_typical.lib", fast = "build/dcc_writeback/views/dcc_writeback_fast.lib" }

# the memories inside the partitions
[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/kelson_dcc.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kelson_dcc.shift.sdc"]

[[crossing]]
scheme = "static"
from = ["u_writeback.fm_awaddr", "u_writeback.fm_awburst", "u_writeback.fm_awlen", "u_writeback.fm_awsize",
        "u_writeback.fm_araddr", "u_writeback.fm_arburst", "u_writeback.fm_arlen", "u_writeback.fm_arsize"]
reason = "only the bits that the writeback partition ties (the low six address bits, length, size and burst of its one-line requests) are taken as crossings, because its timing view has no arc for a tied output; they never change"

[[allow]]
what = "unread_input"
names = ["up0_wlast", "up1_wlast"]
reason = "a write of the one-line form is two beats, counted from its AW; the top does not read WLAST, and a request outside that form is answered with SLVERR from its AW alone"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's 8 scan chains are stitched by placement after the first global placement, and the partitions' chains reach scan_in and scan_out through the top; the RTL ties scan_out low"
