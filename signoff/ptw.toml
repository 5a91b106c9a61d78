include = "signoff/ptw.limits.toml"
design = "design.json"

[files]
synth = "build/flow/1_synth.v"
def = "build/flow/4_place.def"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ptw.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ptw.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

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
