include = ["signoff/ptw.limits.toml", "signoff/ptw-eco-removed.toml"]
design = "eco/design.json"
name = "ptw-eco"

# The late change, patched into the routed base. A trial in other folders is judged with
# -D base=FOLDER -D eco=FOLDER.
[vars]
base = "build/flow"
eco = "build/eco/flow"

[files]
synth = "$eco/synth/1_synth.v"
def = "$eco/7_final.def"
gds = "$eco/7_final.gds"

# FROZEN
# Every cell of the base keeps its place but those that the patch removes, and macros are
# cells here too. The except list is signoff/ptw-eco-removed.toml, written by the patch's
# generator (flow/eco_rectify.py, make eco-removed): the ECO stage reads the same list and fails
# where the cells it removes differ from it.
[frozen]
start = "$base/7_final.def"
keep = ["placement", "pins", "pin_order", "outline"]
reason = "the patch removes only the tie of each spare that now carries logic, as signoff/ptw-eco-removed.toml lists; it moves no cell of the base"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ptw.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ptw.sdc"]

# POWER
# The die's bump map is not known. Bumps are assumed on a 50 um pitch for each rail, the VSS
# grid offset by half a pitch in both directions, and each feeds the M9 strap of its rail
# nearest to it. Points (x, y) in um: VDD bumps at x 32.4 + 50i, y 13.56 + 50j, VSS bumps at
# x 7.4 + 50i, y 38.56 + 50j.
[power]
workload = "test=workload,seed=1"
sources.VDD = [
    ["M9", 32.40, 13.56], ["M9", 80.40, 13.56], ["M9", 134.40, 13.56], ["M9", 182.40, 13.56], ["M9", 230.40, 13.56],
    ["M9", 32.40, 63.56], ["M9", 80.40, 63.56], ["M9", 134.40, 63.56], ["M9", 182.40, 63.56], ["M9", 230.40, 63.56],
    ["M9", 32.40, 113.56], ["M9", 80.40, 113.56], ["M9", 134.40, 113.56], ["M9", 182.40, 113.56], ["M9", 230.40, 113.56],
    ["M9", 32.40, 163.56], ["M9", 80.40, 163.56], ["M9", 134.40, 163.56], ["M9", 182.40, 163.56], ["M9", 230.40, 163.56],
]
sources.VSS = [
    ["M9", 5.40, 38.56], ["M9", 59.40, 38.56], ["M9", 107.40, 38.56], ["M9", 155.40, 38.56], ["M9", 209.40, 38.56],
    ["M9", 257.40, 38.56], ["M9", 5.40, 88.56], ["M9", 59.40, 88.56], ["M9", 107.40, 88.56], ["M9", 155.40, 88.56],
    ["M9", 209.40, 88.56], ["M9", 257.40, 88.56], ["M9", 5.40, 138.56], ["M9", 59.40, 138.56], ["M9", 107.40, 138.56],
    ["M9", 155.40, 138.56], ["M9", 209.40, 138.56], ["M9", 257.40, 138.56],
]

# HAND-OFF VIEWS
# The ECO build's views, compared with those that make eco-views writes from its layout. The
# ECO keeps the base's outline, pins and obstructions, so its abstract and pin order are
# compared with the base's committed ones; its timing models and SDC are its own.
[[rebuilt]]
committed = "views/eco/ptw_*.lib"
built = "$eco/views/ptw_[SF][SF].lib"

[[rebuilt]]
committed = "views/ptw.lef"
built = "$eco/views/ptw.lef"

[[rebuilt]]
committed = "views/eco/ptw_func.sdc"
built = "$eco/views/ptw_func.sdc"

[[rebuilt]]
committed = "views/eco/ptw_shift.sdc"
built = "$eco/views/ptw_shift.sdc"

[[rebuilt]]
committed = "views/ptw_pins.txt"
built = "$eco/views/ptw_pins.txt"

# MACROS
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

# STRUCTURE
# Inputs that the specification carries or ignores, and outputs that it fixes.
[[allow]]
what = "unread_input"
names = ["iotlb_req_dev"]
reason = "the device ID travels with the request and takes no part in translation"

[[allow]]
what = "unread_input"
names = [
    "iotlb_req_iova[0]", "iotlb_req_iova[1]", "iotlb_req_iova[2]", "iotlb_req_iova[3]", "iotlb_req_iova[4]", "iotlb_req_iova[5]",
    "iotlb_req_iova[6]", "iotlb_req_iova[7]", "iotlb_req_iova[8]", "iotlb_req_iova[9]", "iotlb_req_iova[10]", "iotlb_req_iova[11]",
]
reason = "the page offset, IOVA bits [11:0], takes no part in a 4 KB translation"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "registers are 32 bits wide, so the byte offset within one is ignored"

[[allow]]
what = "unread_input"
names = ["axi_rlast"]
reason = "every read is a single beat (arlen 0), so rlast carries nothing"

[[allow]]
what = "unread_input"
names = ["axi_rresp[0]"]
reason = "OKAY and EXOKAY are both good, and SLVERR and DECERR both fault, so rresp[1] alone decides"

[[allow]]
what = "unread_input"
names = [
    "axi_rdata[4]", "axi_rdata[5]", "axi_rdata[6]", "axi_rdata[8]", "axi_rdata[9]", "axi_rdata[10]",
    "axi_rdata[11]", "axi_rdata[52]", "axi_rdata[53]", "axi_rdata[54]", "axi_rdata[55]", "axi_rdata[56]",
    "axi_rdata[57]", "axi_rdata[58]", "axi_rdata[59]", "axi_rdata[60]", "axi_rdata[61]", "axi_rdata[62]",
    "axi_rdata[63]", "axi_rdata[68]", "axi_rdata[69]", "axi_rdata[70]", "axi_rdata[72]", "axi_rdata[73]",
    "axi_rdata[74]", "axi_rdata[75]", "axi_rdata[116]", "axi_rdata[117]", "axi_rdata[118]", "axi_rdata[119]",
    "axi_rdata[120]", "axi_rdata[121]", "axi_rdata[122]", "axi_rdata[123]", "axi_rdata[124]", "axi_rdata[125]",
    "axi_rdata[126]", "axi_rdata[127]", "axi_rdata[132]", "axi_rdata[133]", "axi_rdata[134]", "axi_rdata[136]",
    "axi_rdata[137]", "axi_rdata[138]", "axi_rdata[139]", "axi_rdata[180]", "axi_rdata[181]", "axi_rdata[182]",
    "axi_rdata[183]", "axi_rdata[184]", "axi_rdata[185]", "axi_rdata[186]", "axi_rdata[187]", "axi_rdata[188]",
    "axi_rdata[189]", "axi_rdata[190]", "axi_rdata[191]", "axi_rdata[196]", "axi_rdata[197]", "axi_rdata[198]",
    "axi_rdata[200]", "axi_rdata[201]", "axi_rdata[202]", "axi_rdata[203]", "axi_rdata[244]", "axi_rdata[245]",
    "axi_rdata[246]", "axi_rdata[247]", "axi_rdata[248]", "axi_rdata[249]", "axi_rdata[250]", "axi_rdata[251]",
    "axi_rdata[252]", "axi_rdata[253]", "axi_rdata[254]", "axi_rdata[255]",
]
reason = "bits [6:4], [11:8] and [63:52] of every 64-bit lane, which neither a page table entry nor the domain table entry uses"

[[allow]]
what = "unread_input"
names = [
    "inv_desc[4]", "inv_desc[5]", "inv_desc[6]", "inv_desc[7]", "inv_desc[14]", "inv_desc[15]",
    "inv_desc[48]", "inv_desc[49]", "inv_desc[50]", "inv_desc[51]", "inv_desc[52]", "inv_desc[53]",
    "inv_desc[54]", "inv_desc[55]", "inv_desc[56]", "inv_desc[57]", "inv_desc[58]", "inv_desc[59]",
    "inv_desc[60]", "inv_desc[61]", "inv_desc[62]", "inv_desc[63]", "inv_desc[64]", "inv_desc[65]",
    "inv_desc[66]", "inv_desc[67]", "inv_desc[68]", "inv_desc[69]", "inv_desc[70]", "inv_desc[71]",
    "inv_desc[72]", "inv_desc[73]", "inv_desc[74]", "inv_desc[75]", "inv_desc[112]", "inv_desc[113]",
    "inv_desc[114]", "inv_desc[115]", "inv_desc[116]", "inv_desc[117]", "inv_desc[118]", "inv_desc[119]",
    "inv_desc[120]", "inv_desc[121]", "inv_desc[122]", "inv_desc[123]", "inv_desc[124]", "inv_desc[125]",
    "inv_desc[126]", "inv_desc[127]",
]
reason = "ignored fields of the invalidation descriptor, and address bits [11:0] of the range base, which is 4 KB aligned"

[[allow]]
what = "constant_output"
names = ["axi_arlen", "axi_arburst", "axi_arcache", "axi_arprot"]
reason = "every read is one INCR beat with fixed cache and protection attributes"

[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]"]
reason = "reads are 8-byte aligned (PTE) or 32-byte aligned (domain table entry)"

[[allow]]
what = "constant_output"
names = ["axi_arsize[0]"]
reason = "the read size is 3 (8 bytes) or 5 (32 bytes), both odd"

# CROSSINGS
# Functional mode: each asynchronous reset reaches its own reset synchronizer, and through its
# first stages only the gates of the port handshake outputs.
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous resets of the die, each released through its own reset synchronizer"

# Shift mode: test_mode routes the raw resets past the synchronizers to every flop.
[[crossing]]
scheme = "other"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizers, and the tester holds both resets still while it shifts"

# Requests and acknowledges of the configuration and counter handshakes.
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.cfg_send_req", "u_regs.cfg_snap_seen"]
reason = "four-phase requests from cfg_clk into core_clk through two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.core_load_seen", "u_regs.core_cfg_valid", "u_regs.core_snap_req"]
reason = "four-phase acknowledges and requests from core_clk into cfg_clk through two-flop synchronizers"

# Held buses that the receiving side loads only on a rising synchronized request.
[[crossing]]
scheme = "qualified"
from = ["u_regs.cfg_send_en", "u_regs.cfg_send_dt_base"]
reason = "configuration held stable while the request is high, loaded by core_clk on its rising edge"

[[crossing]]
scheme = "qualified"
from = ["u_regs.core_snap_hit", "u_regs.core_snap_walk", "u_regs.core_snap_fault"]
reason = "counter snapshot held stable while the request is high, loaded by cfg_clk on its rising edge"

# SCAN
# Scan enable and the chains' ports are wired at placement; the netlist of synthesis has the
# scan ports of the RTL with the outputs tied low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after the first global placement"

# COVERAGE
[[coverage.exclude]]
module = "ptw_reset_sync"
text = ["test_mode ? rst_in_n"]
reason = "test_mode is high only in scan test, where the tester drives the resets directly; the scan shift simulation runs that arm"
