include = "signoff/otisco_uvtx.limits.toml"
design = "design.json"

# every tool's time-out, ten times over, since the design is about ten times its planned size
patience = 10

[files]
synth = "build/flow/results/asap7/otisco_uvtx/base/1_2_yosys.v"
odb = "build/flow/results/asap7/otisco_uvtx/base/6_final.odb"
gds = "build/flow/results/asap7/otisco_uvtx/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# the kit's model ORs each write into the stored word
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func"]
reason = "raw resets, each into the two-flop synchronizer of its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb*cfg_req*", "u_config*cfg_ack*", "u_config*cfg_ready*"]
reason = "request, acknowledge and compute-ready levels of the AHB handshake"

[[crossing]]
scheme = "qualified"
from = ["u_ahb*cfg_addr*", "u_ahb*cfg_write*", "u_ahb*cfg_wdata*", "u_config*cfg_rdata*", "u_config*cfg_error*"]
reason = "address, data and response words held from before their request or acknowledge until the other side has taken them"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after the first global placement"

[power]
workload = "test=workload"
mode = "func"
