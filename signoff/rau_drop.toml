include = ["signoff/rau_drop.limits.toml", "signoff/rau.bumps.toml"]
name = "rau-drop"
# The drop's sources are the base's with the patches of eco/, copied and patched by make into build/drop/src.
design = "$source/design.json"
# Six times every tool's time-out, as the base's: the drop is 7% larger, and its run may share the machine.
patience = 6

[vars]
build = "build/drop"
source = "build/drop/src"
base = "build/rau"

[files]
synth = "$build/synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

# The drop is placed and routed afresh on the base's floorplan, so its outline, ports and pins must be the base's.
[frozen]
start = "$base/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the final RTL drop keeps the outline and pins of the base, and is re-implemented on its floorplan"

[[mode]]
name = "func"
sdc = ["constraints/rau_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rau_shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["$source/tb/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["$source/tb/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
reason = "asynchronous reset pins: reg_rst_n into its two-flop reset synchroniser, core_rst_n into one in each clock domain; each synchroniser feeds one flop of its domain, which resets the logic at a clock edge; the core one also clears lsu_req_ready at once, and the register one also reaches the register port's acknowledge flop, whose next state the port follows"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr_port.req_level", "u_regs.ack_level"]
reason = "request and acknowledge levels of the register transfer, one two-flop synchroniser each"

[[crossing]]
scheme = "qualified"
from = ["u_csr_port.hold_write", "u_csr_port.hold_addr", "u_csr_port.hold_wdata", "u_regs.core_rdata"]
reason = "held stable while the synchronised request or acknowledge level that qualifies them is high"

[[allow]]
what = "constant_output"
names = [
  "net_req_tx_flit[23]", "net_req_tx_flit[24]", "net_req_tx_flit[25]", "net_req_tx_flit[26]",
  "net_req_tx_flit[27]", "net_req_tx_flit[28]", "net_req_tx_flit[29]", "net_req_tx_flit[30]",
  "net_req_tx_flit[31]", "net_req_tx_flit[32]", "net_req_tx_flit[33]", "net_req_tx_flit[34]",
  "net_req_tx_flit[35]", "net_req_tx_flit[36]", "net_req_tx_flit[37]", "net_req_tx_flit[38]",
  "net_req_tx_flit[39]", "net_req_tx_flit[40]", "net_req_tx_flit[41]", "net_req_tx_flit[42]",
  "net_req_tx_flit[43]", "net_req_tx_flit[44]", "net_req_tx_flit[45]", "net_req_tx_flit[46]",
  "net_req_tx_flit[47]", "net_rsp_tx_flit[23]", "net_rsp_tx_flit[24]", "net_rsp_tx_flit[25]",
  "net_rsp_tx_flit[26]", "net_rsp_tx_flit[27]", "net_rsp_tx_flit[28]", "net_rsp_tx_flit[29]",
  "net_rsp_tx_flit[30]", "net_rsp_tx_flit[31]", "net_rsp_tx_flit[32]", "net_rsp_tx_flit[33]",
  "net_rsp_tx_flit[34]", "net_rsp_tx_flit[35]", "net_rsp_tx_flit[36]", "net_rsp_tx_flit[37]",
  "net_rsp_tx_flit[38]", "net_rsp_tx_flit[39]", "net_rsp_tx_flit[40]", "net_rsp_tx_flit[41]",
  "net_rsp_tx_flit[42]", "net_rsp_tx_flit[43]", "net_rsp_tx_flit[44]", "net_rsp_tx_flit[45]",
  "net_rsp_tx_flit[46]", "net_rsp_tx_flit[47]", "net_rsp_tx_flit[48]", "net_rsp_tx_flit[49]",
  "net_rsp_tx_flit[50]", "net_rsp_tx_flit[51]", "net_rsp_tx_flit[52]", "net_rsp_tx_flit[53]",
  "net_rsp_tx_flit[54]", "net_rsp_tx_flit[55]", "net_rsp_tx_flit[56]", "net_rsp_tx_flit[57]",
  "net_rsp_tx_flit[58]", "net_rsp_tx_flit[59]", "net_rsp_tx_flit[60]", "net_rsp_tx_flit[61]",
  "net_rsp_tx_flit[62]", "net_rsp_tx_flit[63]"
]
reason = "header bits [47:23] of a request flit and [63:23] of a response flit are 0 by the flit formats of the interface specification"

[[allow]]
what = "unread_input"
names = [
  "csr_wdata[8]", "csr_wdata[9]", "csr_wdata[10]", "csr_wdata[11]", "csr_wdata[12]", "csr_wdata[13]",
  "csr_wdata[14]", "csr_wdata[15]", "csr_wdata[16]", "csr_wdata[17]", "csr_wdata[18]", "csr_wdata[19]",
  "csr_wdata[20]", "csr_wdata[21]", "csr_wdata[22]", "csr_wdata[23]", "csr_wdata[24]", "csr_wdata[25]",
  "csr_wdata[26]", "csr_wdata[27]", "csr_wdata[28]", "csr_wdata[29]", "csr_wdata[30]", "csr_wdata[31]"
]
reason = "register fields are at most 8 bits wide and ignore the other write bits"

[[allow]]
what = "unread_input"
names = [
  "net_req_rx_flit[0]", "net_req_rx_flit[1]", "net_req_rx_flit[2]", "net_req_rx_flit[3]",
  "net_req_rx_flit[23]", "net_req_rx_flit[24]", "net_req_rx_flit[25]", "net_req_rx_flit[26]",
  "net_req_rx_flit[27]", "net_req_rx_flit[28]", "net_req_rx_flit[29]", "net_req_rx_flit[30]",
  "net_req_rx_flit[31]", "net_req_rx_flit[32]", "net_req_rx_flit[33]", "net_req_rx_flit[34]",
  "net_req_rx_flit[35]", "net_req_rx_flit[36]", "net_req_rx_flit[37]", "net_req_rx_flit[38]",
  "net_req_rx_flit[39]", "net_req_rx_flit[40]", "net_req_rx_flit[41]", "net_req_rx_flit[42]",
  "net_req_rx_flit[43]", "net_req_rx_flit[44]", "net_req_rx_flit[45]", "net_req_rx_flit[46]",
  "net_req_rx_flit[47]"
]
reason = "a received request flit's destination and zero header bits carry nothing that the executor needs"

[[allow]]
what = "unread_input"
names = [
  "net_rsp_rx_flit[0]", "net_rsp_rx_flit[1]", "net_rsp_rx_flit[2]", "net_rsp_rx_flit[3]",
  "net_rsp_rx_flit[6]", "net_rsp_rx_flit[7]", "net_rsp_rx_flit[17]", "net_rsp_rx_flit[18]",
  "net_rsp_rx_flit[19]", "net_rsp_rx_flit[20]", "net_rsp_rx_flit[21]", "net_rsp_rx_flit[22]",
  "net_rsp_rx_flit[23]", "net_rsp_rx_flit[24]", "net_rsp_rx_flit[25]", "net_rsp_rx_flit[26]",
  "net_rsp_rx_flit[27]", "net_rsp_rx_flit[28]", "net_rsp_rx_flit[29]", "net_rsp_rx_flit[30]",
  "net_rsp_rx_flit[31]", "net_rsp_rx_flit[32]", "net_rsp_rx_flit[33]", "net_rsp_rx_flit[34]",
  "net_rsp_rx_flit[35]", "net_rsp_rx_flit[36]", "net_rsp_rx_flit[37]", "net_rsp_rx_flit[38]",
  "net_rsp_rx_flit[39]", "net_rsp_rx_flit[40]", "net_rsp_rx_flit[41]", "net_rsp_rx_flit[42]",
  "net_rsp_rx_flit[43]", "net_rsp_rx_flit[44]", "net_rsp_rx_flit[45]", "net_rsp_rx_flit[46]",
  "net_rsp_rx_flit[47]", "net_rsp_rx_flit[48]", "net_rsp_rx_flit[49]", "net_rsp_rx_flit[50]",
  "net_rsp_rx_flit[51]", "net_rsp_rx_flit[52]", "net_rsp_rx_flit[53]", "net_rsp_rx_flit[54]",
  "net_rsp_rx_flit[55]", "net_rsp_rx_flit[56]", "net_rsp_rx_flit[57]", "net_rsp_rx_flit[58]",
  "net_rsp_rx_flit[59]", "net_rsp_rx_flit[60]", "net_rsp_rx_flit[61]", "net_rsp_rx_flit[62]",
  "net_rsp_rx_flit[63]"
]
reason = "a received response flit is matched by its batch ID, flit index and the low source bits; its destination, slot valid and CAS flags repeat what the batch table holds, and the rest of its header is 0"

# OWN TARGETS
# The drop adds about 8% of logic in the executor lanes. Its growth is recorded over the base's 101,319 synthesized
# cells, the base's own synthesis of the RTL of commit a75aa84, with no bound of its own beside the locked cell limit.
[[goal]]
figure = "drop_logic_growth_pct"
value = "(synth_cells / 101319 - 1) * 100"

# Power outside the register files, on the workload: 15% below release 1.0 (57.5 mW).
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 48.9
