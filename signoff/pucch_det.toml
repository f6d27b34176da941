include = "signoff/pucch_det.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth/1_synth.v"
odb = "build/flow/final/final.odb"
gds = "build/flow/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis; functional mode holds scan_en and scan_mode low"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous reset inputs enter pucch_rst_sync, which asserts at once and releases after two clock edges"

[power]
mode = "func"
workload = "test=workload"
from_ns = "full_start_ns"
to_ns = "full_end_ns"
