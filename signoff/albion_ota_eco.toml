# ------------------------------------------------------------------
# albion_ota_eco.toml - sign-off configuration of the kit update ECO
# ------------------------------------------------------------------
# The ECO database of eco/eco.mk under the specification's limits, with the kit update's extraction rules at
# every corner (the specification, section "ECO margin"). The implementation settings below are those of
# albion_ota.toml; the [frozen] table compares the ECO database with the signed-off one.

include  = "signoff/albion_ota.limits.toml"
design   = "design.json"
patience = 4

# The flow's and the ECO's build folders (signoff run ... -D eco=FOLDER for a database built elsewhere)
[vars]
flow = "build/flow"
eco  = "build/eco"

# The synthesized netlist is the frozen one: the ECO changes no function, so equivalence is judged against it.
[files]
synth = "$flow/1_synth.v"
odb   = "$eco/eco_signoff.odb"
gds   = "$eco/eco_signoff.gds"

# ------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------

# Each locked corner is extracted with the rules that eco/derive_kit.py derives from the kit's: wire capacitance
# x1.12 on M1 to M3 and x1.08 on M4 to M7, resistance unchanged.
[[corner]]
name = "SS"
rcx  = "$eco/kit/rcx_patterns.rules"

[[corner]]
name = "TT"
rcx  = "$eco/kit/rcx_patterns.rules"

[[corner]]
name = "FF"
rcx  = "$eco/kit/rcx_patterns.rules"

# ------------------------------------------------------------------
# Frozen layout
# ------------------------------------------------------------------

# The ECO keeps the ports, pin shapes and order, outline, clock tree and the supply straps on M8 and M9. It changes
# the netlist, the logic of the replaced cells, the placement of replaced, repaired and legalized cells, and the
# fill, so those are not kept.
[frozen]
start  = "$flow/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M8", "M9"]
reason = "kit update ECO: banned cells replaced by permitted cells of the same function, timing repaired under the updated extraction, changed cells legalized with the others held, fill placed again without SLVT fillers below x1"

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
