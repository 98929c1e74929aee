include = "signoff/lnk_port_pod64.limits.toml"
design = "build/pod64/design.json"

[[mode]]
name = "func"
sdc = ["constraints/lnk_port_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lnk_port_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flops for scan flops after the floorplan and stitches the chains after global placement"

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

# Release 1.1's RTL at DESTS = 64, synthesized by the block's own script, on the derivative's own outline.
[files]
synth = "build/pod64/synth/lnk_port.v"
def = "build/pod64/flow/eco.def"
gds = "build/pod64/flow/lnk_port.gds"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["fab_in_data[224]", "fab_in_data[225]", "fab_in_data[226]", "fab_in_data[227]", "fab_in_data[228]", "fab_in_data[229]", "fab_in_data[230]", "fab_in_data[231]", "fab_in_data[232]", "fab_in_data[233]", "fab_in_data[234]", "fab_in_data[235]", "fab_in_data[236]", "fab_in_data[237]", "fab_in_data[238]", "fab_in_data[239]", "fab_in_data[240]", "fab_in_data[241]", "fab_in_data[242]", "fab_in_data[243]", "fab_in_data[244]", "fab_in_data[245]", "fab_in_data[246]", "fab_in_data[247]", "fab_in_data[248]", "fab_in_data[249]", "fab_in_data[250]", "fab_in_data[251]", "fab_in_data[252]", "fab_in_data[253]", "fab_in_data[254]", "fab_in_data[255]"]
reason = "the port computes the CRC field of every injected flit itself, so the fabric's bits there are ignored"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "an access starts in the setup phase on apb_psel and ends on apb_pready, so the access phase adds nothing"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_lane_rx.wr_gray", "u_rx_core.g_lane[*].u_lane_sync.rd_gray"]
reason = "elastic buffer pointers, Gray coded, one bit changes per step"

[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_lane_rx.locked", "u_apb_regs.acknowledge", "u_apb_regs.request_toggle"]
reason = "single-bit levels and toggles of the lane lock and the APB request and acknowledge handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.am_interval"]
reason = "static: AM_INTERVAL is written only while CTRL.enable is 0, long before the lanes use it"

[[crossing]]
scheme = "qualified"
from = ["g_lane[*].u_lane_rx.g_entry[*].entry"]
to = ["u_rx_core.g_lane[*].u_lane_sync.word"]
reason = "elastic buffer words, read only below the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.request_write", "u_apb_regs.request_wdata", "u_apb_regs.request_address"]
to = ["u_apb_regs.capture_write", "u_apb_regs.capture_wdata", "u_apb_regs.capture_address"]
reason = "APB request held until the synchronized request toggle captures it in core_clk"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.response_data", "u_apb_regs.response_error"]
to = ["u_apb_regs.read_data", "u_apb_regs.error"]
reason = "core response held until the synchronized acknowledge toggle captures it in apb_clk"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_rst_n", "rx_rst_n*"]
reason = "asynchronous reset inputs, each into its own domain's reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["g_lane_reset[*].u_reset.stage2", "u_apb_reset.stage2", "u_core_reset.stage2"]
reason = "a domain's synchronized reset level, synchronized again where another domain clears what it shares"
