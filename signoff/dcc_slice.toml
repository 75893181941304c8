# Sign-off of the dcc_slice partition. Paths and lists that follow the implementation;
# the specification's part is in the locked signoff/dcc_slice.limits.toml.
include = "signoff/dcc_slice.limits.toml"
design = "designs/dcc_slice.json"
# The timing audit runs on one thread for about 40 minutes at this level, and
# ran past the default 60 minutes on a slower machine. Six times the default
# time-outs keeps every check's limit at more than twice its longest run
# on any machine so far (runs/signoff_release.rst).
patience = 6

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

# the other partition's SRAM, for the top-level bench only
[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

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


[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.1]

[[timing.port]]
name = "node_id*"
modes = ["func"]
input_ns = [0.0, 0.1]

[[timing.port]]
name = "init_done"
modes = ["func"]
output_ns = [0.0, 0.545]

[[timing.port]]
name = "req_ready"
modes = ["func"]
output_ns = [0.0, 0.53]

[[timing.port]]
name = "rsp_valid"
modes = ["func"]
output_ns = [0.0, 0.505]

[[timing.port]]
name = "req_valid"
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "rsp_ready"
modes = ["func"]
input_ns = [0.0, 0.375]

[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 0.41]

[[timing.port]]
name = "rsp_*"
modes = ["func"]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "dc_req_ready"
modes = ["func"]
input_ns = [0.0, 0.425]

[[timing.port]]
name = "dc_rsp_valid"
modes = ["func"]
input_ns = [0.0, 0.395]

[[timing.port]]
name = "dc_req_valid"
modes = ["func"]
output_ns = [0.0, 0.38]

[[timing.port]]
name = "dc_rsp_ready"
modes = ["func"]
output_ns = [0.0, 0.375]

[[timing.port]]
name = "dc_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.385]

[[timing.port]]
name = "wb_req_ready"
modes = ["func"]
input_ns = [0.0, 0.385]

[[timing.port]]
name = "wb_rsp_valid"
modes = ["func"]
input_ns = [0.0, 0.38]

[[timing.port]]
name = "wb_req_valid"
modes = ["func"]
output_ns = [0.0, 0.41]
load_ff = 25

[[timing.port]]
name = "wb_rsp_ready"
modes = ["func"]
output_ns = [0.0, 0.445]
load_ff = 25

[[timing.port]]
name = "wb_fm_util*"
modes = ["func"]
input_ns = [0.0, 0.34]

[[timing.port]]
name = "wb_*"
modes = ["func"]
input_ns = [0.0, 0.33]
output_ns = [0.0, 0.52]
load_ff = 25

[[timing.port]]
name = "cfg_in_valid"
modes = ["func"]
input_ns = [0.0, 0.47]

[[timing.port]]
name = "cfg_in_*"
modes = ["func"]
input_ns = [0.0, 0.485]

[[timing.port]]
name = "cfg_out_valid"
modes = ["func"]
output_ns = [0.0, 0.53]
load_ff = 25

[[timing.port]]
name = "cfg_out_*"
modes = ["func"]
output_ns = [0.0, 0.575]
load_ff = 25

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.51]
output_ns = [0.0, 0.54]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.362]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.0, 0.1]

[[timing.port]]
name = "node_id*"
modes = ["shift"]
input_ns = [0.0, 0.1]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.6]
output_ns = [0.0, 2.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

