# Nechako-VTC, sign-off settings that rev A and rev B share

# Register files: the kit's abstracts and typical-only timing, with our own models
# because the kit's have other port names
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["macros/fakeregfile_64x64.v"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan, the chains are stitched by location after the first global placement and cut again in the order of the clock tree's leaves once the tree is built"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset input drives only the two asynchronous flops of its own reset synchroniser"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "while shifting, the chains pass every flop's scan input, and the reset synchronisers stay off the chains"

# Handshakes between pclk and clk
[[crossing]]
scheme = "synchroniser"
from = [
    "u_regs.u_apb.apb_hold*", "u_regs.u_apb.core_hold_ack*", "u_regs.u_apb.cfg_req*", "u_regs.u_apb.read_req*",
    "u_regs.u_core.core_hold*", "u_regs.u_core.apb_hold_ack*", "u_regs.u_core.cfg_ack*", "u_regs.u_core.read_ack*",
    "u_regs.u_core.irq_source*", "u_regs.u_core.irq_error_source*",
]
reason = "reset flags, requests, acknowledges and the two interrupt sources, each into a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_apb.bundle_*", "u_regs.u_apb.read_select*", "u_regs.u_core.read_data*"]
reason = "the configuration bundle and read select are held while cfg_req or read_req is up, and read data while read_ack is up, so they are taken only after the synchronised request or acknowledge"

# Outputs that are constant by design
[[allow]]
what = "constant_output"
names = ["axi_awlen[4]", "axi_awlen[5]", "axi_awlen[6]", "axi_awlen[7]"]
reason = "bursts hold at most 16 beats, so the upper bits of AWLEN are always 0"

[[allow]]
what = "constant_output"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]"]
reason = "blocks and bursts start on 16-byte beats, so the low four address bits are always 0"

[[allow]]
what = "unread_input"
names = ["axi_bresp[0]"]
reason = "SLVERR and DECERR both count as an error and OKAY and EXOKAY both as success, so only bit 1 of BRESP decides"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words and the byte offset within a word is ignored"
