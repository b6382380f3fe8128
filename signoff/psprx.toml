# ============================================================================
# psprx.toml  sign-off configuration of the psprx block
# ============================================================================
include = "signoff/psprx.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/psprx/1_synth.v"
odb   = "build/psprx/6_final.odb"
gds   = "build/psprx/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/psprx_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/psprx_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
[power]
workload = "test=workload"
