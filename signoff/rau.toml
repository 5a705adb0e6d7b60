include = "signoff/rau.limits.toml"
name = "rau-$variant"
design = "design.json"

[vars]
variant = "base"

[files]
synth = "build/rau/synth.v"
def = "build/rau/final.def"
gds = "build/rau/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rau_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rau_shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
reason = "asynchronous reset pins, each released through its own two-flop reset synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr_port.req_level", "u_regs.ack_level"]
reason = "request and acknowledge levels of the register transfer, one two-flop synchroniser each"

[[crossing]]
scheme = "qualified"
from = ["u_csr_port.hold_write", "u_csr_port.hold_addr", "u_csr_port.hold_wdata", "u_regs.core_rdata"]
reason = "held stable while the synchronised request or acknowledge level that qualifies them is high"
