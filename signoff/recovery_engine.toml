# Recovery engine: the implementation's sign-off configuration

include = ["signoff/recovery_engine.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/recovery_engine.v"
def   = "build/flow/final/recovery_engine.def"
gds   = "build/flow/final/recovery_engine.gds"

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
