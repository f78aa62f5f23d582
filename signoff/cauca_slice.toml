# ==============================================================================
# cauca_slice.toml : sign-off configuration of the hardened slice
# ==============================================================================
include = "signoff/cauca_slice.limits.toml"
design  = "designs/cauca_slice.json"

[files]
synth = "build/cauca_slice/1_synth.v"
odb   = "build/cauca_slice/6_final.odb"
gds   = "build/cauca_slice/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/cauca_slice.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/cauca_slice.sdc"]
vars = { MODE = "shift" }

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_64x28"
model = ["rtl/models/fakeram7_64x28.sv"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and the chains stitched after global placement"
