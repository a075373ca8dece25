# rpe block sign-off: the implementation's part
include = ["signoff/rpe.limits.toml", "signoff/rpe_bumps.toml"]
design = "design.json"

[files]
synth = "build/rpe/synth.v"
odb = "build/rpe/final.odb"
gds = "build/rpe/final.gds"

# Every macro is timed from its typical view alone, a copy of the kit's
# Liberty with the internal power taken out, so the specification's 3 mW is the
# macro's whole draw.
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "build/lib/fakeregfile_128x64.lib" }
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = { typical = "build/lib/fakeram_256x64.lib" }
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_128x64.lef"
lib = { typical = "build/lib/fakeram7_128x64.lib" }
model = ["tb/models/fakeram7_128x64.sv"]

[[mode]]
name = "func"
sdc = ["flow/rpe/rpe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/rpe/rpe_shift.sdc"]

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "both resets are asynchronous at the pins and each enters its domain through an rpe_reset_sync two-flop chain; test mode bypasses the chain, so shift mode times the pins instead"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test mode passes each reset pin past its synchronizer to the logic, and the tester changes it only between shifts"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.req_reg", "u_apb_regs.ack_reg", "u_apb_regs.resend_request_reg", "u_apb_regs.irq_request_reg"]
reason = "the request and acknowledge levels of the APB four-phase handshake, the core's resend request and the interrupt level, each through an rpe_sync two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.req_address[*]_reg", "u_apb_regs.req_write_data[*]_reg", "u_apb_regs.req_write_reg", "u_apb_regs.req_strobe_full_reg", "u_apb_regs.req_kind[*]_reg", "u_apb_regs.resp_read_data[*]_reg", "u_apb_regs.resp_error_reg", "u_apb_regs.resp_retry_reg"]
reason = "request and response fields are held while the request level is up, and the receiving side loads them only on its synchronized copy of the level"

[[crossing]]
scheme = "other"
from = ["spill_*", "fill_ready", "launch_*", "axi_*", "apb_*"]
modes = ["shift"]
reason = "functional inputs have budgets in functional mode only; in scan shift the tester holds them steady and shift mode leaves them untimed"

# Constant and unread ports of the interface
[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]", "axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]", "axi_awaddr[5]", "axi_awaddr[6]", "axi_awaddr[7]", "axi_awaddr[8]", "axi_awaddr[9]"]
reason = "reads start at a line of 32 bytes and writes at a page of 1 KB, so the low address bits are always zero"

[[allow]]
what = "constant_output"
names = ["axi_arlen[6]", "axi_arlen[7]"]
reason = "a read burst stays inside one page of 32 lines, so the top bits of ARLEN are always zero"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are whole words, so the byte address bits 1:0 are ignored"

[[allow]]
what = "unread_input"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "OKAY and EXOKAY both count as a good response, so only bit 1 of BRESP and RRESP is read"

[[allow]]
what = "unread_input"
names = ["launch_data[2]", "launch_data[3]", "launch_data[4]", "launch_data[5]", "launch_data[6]", "launch_data[7]", "launch_data[28]", "launch_data[29]", "launch_data[30]", "launch_data[31]", "launch_data[32]", "launch_data[33]", "launch_data[34]", "launch_data[35]", "launch_data[36]", "launch_data[37]", "launch_data[38]", "launch_data[39]", "launch_data[40]", "launch_data[41]", "launch_data[42]", "launch_data[43]", "launch_data[44]", "launch_data[45]", "launch_data[46]", "launch_data[47]", "launch_data[48]", "launch_data[49]", "launch_data[50]", "launch_data[51]", "launch_data[52]", "launch_data[53]", "launch_data[54]", "launch_data[55]", "launch_data[56]", "launch_data[57]", "launch_data[58]", "launch_data[59]", "launch_data[60]", "launch_data[61]", "launch_data[62]", "launch_data[63]"]
reason = "reserved fields of the launch intent, which the engine ignores"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop before placement and stitches eight chains after global placement; functional mode holds both test controls low"

[power]
mode = "func"
