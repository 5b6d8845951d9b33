# Recovery engine, 128-frame window derivative: sign-off of release 1.6

# The function is release 1.4's with a window of 128 frames, two bitmap
# macros in each bank and the derivative's ID, on its own outline, pins, grid
# and clock tree.
include = ["signoff/recovery_engine_w128.limits.toml", "signoff/power_sources_w128.toml"]
design = "w128/design.json"
patience = 3

[files]
synth = "build/w128/flow/synth/recovery_engine.v"
def   = "build/w128/flow/final/recovery_engine.def"
gds   = "build/w128/flow/final/recovery_engine.gds"

# Modes: functional and scan shift, each aged and fresh
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "func_fresh"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "shift_fresh"
sdc  = ["constraints/shift.sdc"]

# Memories
[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macro_models/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/macro_models/fakeram7_64x256.sv"]

# Power
[power]
mode     = "func"
workload = "test=workload"

# Scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after the first global placement"

# Scan ports in the functional modes: 40% of their chain's clock each way
[[timing.port]]
name       = ["scan_in*", "scan_out*"]
modes      = ["func", "func_fresh"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Ports that the logic reads in part
[[allow]]
what   = "unread_input"
names  = ["hdr_data", "reg_wdata"]
reason = "the receive path delivers the whole 24-byte header, of which the engine judges R_CTL, F_CTL bit 23, SEQ_ID, SEQ_CNT, OX_ID and RX_ID; no register has bits 31 to 27"

# Crossings and asynchronous inputs
[[crossing]]
scheme = "reset"
from   = ["rst_n", "reg_rst_n"]
to     = ["u_core_reset.first_stage", "u_reg_reset.first_stage"]
modes  = ["func", "func_fresh"]
reason = "each reset pin enters its own domain's two-flop synchronizer, which asserts and releases the reset synchronously"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_register_port.core_request", "u_register_port.core_acknowledge", "u_register_port.core_ready_held"]
gated_by = ["core_reset_n"]
reason   = "the request and acknowledge levels of the four-phase handshake and the core's readiness each pass a two-flop synchronizer; the core side's is cleared by the synchronized core reset"

[[crossing]]
scheme = "qualified"
from   = ["u_register_port.held_address", "u_register_port.held_write", "u_register_port.held_wdata"]
reason = "held in the register domain from before the request level rises until the acknowledge has fallen; the core loads them only in the cycle in which its synchronized request starts an access"

[[crossing]]
scheme = "qualified"
from   = ["u_register_port.core_read_data"]
reason = "captured in the core before the acknowledge level rises and held until the request falls; the register domain loads it only when the synchronized acknowledge is seen"


# The port list is release 1.4's; outline and pins are the derivative's own
[frozen]
start  = "build/eco2/flow/final/recovery_engine.v"
keep   = ["ports"]
reason = "the derivative keeps release 1.4's port list, names, directions and widths; its window, outline, pins, netlist and layout are new"

# Hand-off views of the derivative: the committed abstract and Liberty equal
# the ones just built from its database
[[rebuilt]]
committed = "views/release-1.6.2/w128/recovery_engine.lef"
built     = "build/w128/flow/handoff/recovery_engine.lef"

[[rebuilt]]
committed = "views/release-1.6.2/w128/recovery_engine_*.lib"
built     = "build/w128/flow/handoff/recovery_engine_*.lib"
