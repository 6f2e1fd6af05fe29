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

# inputs and an output that the interface reserves or leaves unused
[[allow]]
what = "unread_input"
names = ["desc_data[95]", "resid_data[84]", "resid_data[85]", "resid_data[86]", "resid_data[87]",
  "resid_data[88]", "resid_data[89]", "resid_data[90]", "resid_data[91]", "resid_data[92]", "resid_data[93]",
  "resid_data[94]", "resid_data[95]"]
reason = "descriptor bit 95 and residual bits 95:84 are reserved and ignored (interface, Block descriptor, Residual word and the table of unusual inputs)"

[[allow]]
what = "unread_input"
names = ["hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]",
  "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]",
  "hwdata[30]", "hwdata[31]"]
reason = "no writable register has a bit above 15 (LAMBDA_SCALE is the widest; ID is read-only), so write data bits 31:16 load nothing (interface, Register map)"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "a transfer is taken when htrans is NONSEQ or SEQ, which htrans[1] alone tells apart from IDLE and BUSY (interface, AHB-Lite slave)"

[[allow]]
what = "constant_output"
names = ["level_data[111]"]
reason = "bit 111 of a level beat is reserved and always 0 (interface, Level/recon beat)"

[power]
workload = "test=workload"
mode = "func"
