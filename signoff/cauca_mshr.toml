# ==============================================================================
# cauca_mshr.toml : sign-off configuration of the top level
# ==============================================================================
include  = "signoff/cauca_mshr.limits.toml"
design   = "designs/cauca_mshr.json"
patience = 4

[files]
synth = "build/cauca_mshr/1_synth.v"
odb   = "build/cauca_mshr/6_final.odb"
gds   = "build/cauca_mshr/6_final.gds"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the register port is 32 bits wide, and its only writable register, the window, takes bits 7 to 0"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/cauca_mshr.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/cauca_mshr.sdc"]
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

[[macro]]
name = "cauca_slice"
lef  = "build/cauca_slice/views/cauca_slice.lef"
gds  = "build/cauca_slice/6_final.gds"
lib  = { slow = "build/cauca_slice/views/cauca_slice_SS.lib", typical = "build/cauca_slice/views/cauca_slice_TT.lib", fast = "build/cauca_slice/views/cauca_slice_FF.lib" }

# ------------------------------------------------------------------------------
# Reset and scan
# ------------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "the external reset is asynchronous and enters through a two-stage synchronizer"

# With scan_en free in shift mode the synchronizer's functional input is
# timed there too, and the pin is the same asynchronous reset.
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["shift"]
reason = "in shift mode scan_en is free, so the asynchronous reset reaches the two-stage synchronizer's first stage through its functional input as in func"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and the chains stitched after global placement"

# ------------------------------------------------------------------------------
# Scan port budgets
# ------------------------------------------------------------------------------
# The tester drives and samples the scan ports within 20% of the period.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.20]
output_ns = [0.0, 0.20]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10

# ------------------------------------------------------------------------------
# Clock, reset and the links in shift mode
# ------------------------------------------------------------------------------
[[timing.port]]
name    = "clk"
driver  = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name    = "rst_n"
driver  = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name      = "req_*"
modes     = ["shift"]
input_ns  = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = "rsp_*"
modes     = ["shift"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = "reg_*"
modes     = ["shift"]
input_ns  = [0.0, 0.50]
output_ns = [0.0, 0.50]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = "fill_*"
modes     = ["shift"]
input_ns  = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = "fetch_*"
modes     = ["shift"]
input_ns  = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = "install_*"
modes     = ["shift"]
input_ns  = [0.0, 0.50]
output_ns = [0.0, 0.50]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10
