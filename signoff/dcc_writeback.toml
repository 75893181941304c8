# Sign-off of the dcc_writeback partition. Paths and lists that follow the implementation;
# the specification's part is in the locked signoff/dcc_writeback.limits.toml.
include = "signoff/dcc_writeback.limits.toml"
design = "designs/dcc_writeback.json"
# The timing audit runs on one thread for about 40 minutes at this level, and
# ran past the default 60 minutes on a slower machine. Six times the default
# time-outs keeps every check's limit at more than twice its longest run
# on any machine so far (runs/signoff_release.rst).
patience = 6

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

[[allow]]
what = "constant_output"
names = ["fm_araddr[0]", "fm_araddr[1]", "fm_araddr[2]", "fm_araddr[3]", "fm_araddr[4]", "fm_araddr[5]",
         "fm_awaddr[0]", "fm_awaddr[1]", "fm_awaddr[2]", "fm_awaddr[3]", "fm_awaddr[4]", "fm_awaddr[5]",
         "fm_arlen", "fm_awlen", "fm_arsize", "fm_awsize", "fm_arburst", "fm_awburst"]
reason = "every far-memory transfer is one 64-byte line, aligned, as an INCR burst of two 32-byte beats, so the address's low six bits and the length, size and burst fields are fixed"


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
output_ns = [0.0, 0.49]

[[timing.port]]
name = "slice0_req_valid"
modes = ["func"]
input_ns = [0.0, 0.425]

[[timing.port]]
name = "slice0_rsp_ready"
modes = ["func"]
input_ns = [0.0, 0.425]

[[timing.port]]
name = "slice0_req_ready"
modes = ["func"]
output_ns = [0.0, 0.42]
load_ff = 25

[[timing.port]]
name = "slice0_rsp_valid"
modes = ["func"]
output_ns = [0.0, 0.42]
load_ff = 25

[[timing.port]]
name = "slice0_*"
modes = ["func"]
input_ns = [0.0, 0.34]
output_ns = [0.0, 0.46]
load_ff = 25

[[timing.port]]
name = "slice3_req_valid"
modes = ["func"]
input_ns = [0.0, 0.435]

[[timing.port]]
name = "slice3_rsp_ready"
modes = ["func"]
input_ns = [0.0, 0.435]

[[timing.port]]
name = "slice3_req_ready"
modes = ["func"]
output_ns = [0.0, 0.415]
load_ff = 25

[[timing.port]]
name = "slice3_rsp_valid"
modes = ["func"]
output_ns = [0.0, 0.415]
load_ff = 25

[[timing.port]]
name = "slice3_*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.47]
load_ff = 25

[[timing.port]]
name = "slice1_req_valid"
modes = ["func"]
input_ns = [0.0, 0.395]

[[timing.port]]
name = "slice1_rsp_ready"
modes = ["func"]
input_ns = [0.0, 0.395]

[[timing.port]]
name = "slice1_req_ready"
modes = ["func"]
output_ns = [0.0, 0.385]

[[timing.port]]
name = "slice1_rsp_valid"
modes = ["func"]
output_ns = [0.0, 0.385]

[[timing.port]]
name = "slice1_*"
modes = ["func"]
input_ns = [0.0, 0.305]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "slice2_req_valid"
modes = ["func"]
input_ns = [0.0, 0.38]

[[timing.port]]
name = "slice2_rsp_ready"
modes = ["func"]
input_ns = [0.0, 0.38]

[[timing.port]]
name = "slice2_req_ready"
modes = ["func"]
output_ns = [0.0, 0.37]

[[timing.port]]
name = "slice2_rsp_valid"
modes = ["func"]
output_ns = [0.0, 0.37]

[[timing.port]]
name = "slice2_*"
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.405]

[[timing.port]]
name = "fm_awvalid"
modes = ["func"]
output_ns = [0.0, 0.51]

[[timing.port]]
name = "fm_wvalid"
modes = ["func"]
output_ns = [0.0, 0.47]

[[timing.port]]
name = "fm_arvalid"
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "fm_bready"
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "fm_rready"
modes = ["func"]
output_ns = [0.0, 0.495]

[[timing.port]]
name = "fm_arready"
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "fm_awready"
modes = ["func"]
input_ns = [0.0, 0.465]

[[timing.port]]
name = "fm_wready"
modes = ["func"]
input_ns = [0.0, 0.42]

[[timing.port]]
name = "fm_bvalid"
modes = ["func"]
input_ns = [0.0, 0.505]

[[timing.port]]
name = "fm_rvalid"
modes = ["func"]
input_ns = [0.0, 0.38]

[[timing.port]]
name = "fm_*"
modes = ["func"]
input_ns = [0.0, 0.415]
output_ns = [0.0, 0.59]

[[timing.port]]
name = "cfg_in_valid"
modes = ["func"]
input_ns = [0.0, 0.465]

[[timing.port]]
name = "cfg_in_*"
modes = ["func"]
input_ns = [0.0, 0.49]

[[timing.port]]
name = "cfg_out_valid"
modes = ["func"]
output_ns = [0.0, 0.41]
load_ff = 25

[[timing.port]]
name = "cfg_out_*"
modes = ["func"]
output_ns = [0.0, 0.445]
load_ff = 25

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.525]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.408]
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

