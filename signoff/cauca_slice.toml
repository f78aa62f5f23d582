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
# Structure
# ------------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["install_poison"]
reason = "an errored page is never installed in this design, so the slice drives install_poison at 0; the bit is carried for a later poison per line"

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

# ------------------------------------------------------------------------------
# Port budgets, derived from the top floorplan
# ------------------------------------------------------------------------------
# Every slice port is registered inside the slice and meets one spine
# register across the channel, so each side keeps 300 ps of the period.
[[timing.port]]
name      = "req_*"
input_ns  = [0.0, 0.30]
output_ns = [0.0, 0.30]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = "rsp_*"
input_ns  = [0.0, 0.30]
output_ns = [0.0, 0.30]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = "fetch_*"
input_ns  = [0.0, 0.30]
output_ns = [0.0, 0.30]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = "fill_*"
input_ns  = [0.0, 0.30]
output_ns = [0.0, 0.30]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = "install_*"
input_ns  = [0.0, 0.30]
output_ns = [0.0, 0.30]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = "cfg_window*"
input_ns  = [0.0, 0.30]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = "evt_*"
output_ns = [0.0, 0.30]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10

# The spine's reset pipeline register drives the pin from the channel.
[[timing.port]]
name      = "rst_n"
input_ns  = [0.0, 0.25]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = "scan_en"
input_ns  = [0.0, 0.50]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name    = "clk"
driver  = "BUFx2_ASAP7_75t_L"
load_ff = 10
