# ==============================================================================
# cauca_slice_eco.toml : sign-off of the slice with line poison
# ==============================================================================
include = ["signoff/cauca_slice.limits.toml", "signoff/cauca_slice_eco_removed.toml"]
design  = "designs/cauca_slice_eco.json"

# ------------------------------------------------------------------------------
# Layout of the change
# ------------------------------------------------------------------------------
# The ECO stage patches the frozen routed slice, and equivalence compares
# its result with the patched RTL's synthesis.
[files]
synth = "build/cauca_slice_eco/1_synth.v"
odb   = "build/cauca_slice_eco/6_final.odb"
gds   = "build/cauca_slice_eco/6_final.gds"

# Outline, pins and their order stay as routed in the frozen slice, so that
# the top takes the changed slice in all four places, and no start cell
# moves. The stage removes the frozen cones of the changed registers and the
# registers that the change drops, and legalization moves some of the start
# cells that repair resized. make eco-frozen-except writes those cells from
# the stage's report into the included signoff/cauca_slice_eco_removed.toml.
[frozen]
start  = "build/cauca_slice/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "the ECO stage removes the frozen logic that the patched cones replace, and legalization moves resized start cells"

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
model = ["build/eco/src/rtl/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_64x28"
model = ["build/eco/src/rtl/models/fakeram7_64x28.sv"]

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
