# ------------------------------------------------------------------
# albion_ota.toml - sign-off configuration of the flat block
# ------------------------------------------------------------------

include  = "signoff/albion_ota.limits.toml"
design   = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb   = "build/flow/6_final.odb"
gds   = "build/flow/6_final.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/albion_ota_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/albion_ota_shift.sdc"]

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement, so scan_in and scan_out are connected only in the layout"

# ------------------------------------------------------------------
# Ports outside the links
# ------------------------------------------------------------------

# Clocks, resets and scan enable come from the chip's own buffers
[[timing.port]]
name    = "clk_*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name    = "rst_*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name    = "scan_en"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Scan data at half the clk_main period while the chains are idle
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.581]
output_ns = [0.0, 0.581]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

# Scan data at half the 100 MHz tester period
[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

# ------------------------------------------------------------------
# Link budgets during scan shift
# ------------------------------------------------------------------

# The links keep their functional budgets in shift, so the same figures bind there
[[timing.port]]
name      = "tgt_*"
modes     = ["shift"]
input_ns  = [0.0, 0.410]
output_ns = [0.0, 0.410]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "plt_*"
modes     = ["shift"]
input_ns  = [0.0, 0.580]
output_ns = [0.0, 0.580]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "ifft_*"
modes     = ["shift"]
input_ns  = [0.0, 0.520]
output_ns = [0.0, 0.520]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "reg_*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

# ------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to the other"

# ------------------------------------------------------------------
# Crossings between clk_main and clk_reg
# ------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_main_n", "rst_reg_n"]
modes  = ["func"]
reason = "both resets are asserted asynchronously and released through their own synchronizers; each domain also samples the other reset pin through two flip-flops"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.request_out", "u_regs.ack_main"]
reason = "four-phase request and acknowledge levels"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.write_q", "u_regs.address_q", "u_regs.wdata_q"]
reason = "held stable from clk_reg while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.u_file.*"]
to     = ["u_regs.reg_rdata*"]
reason = "read data is loaded into reg_rdata only at the rise of the synchronized acknowledge"
