# ------------------------------------------------------------------
# albion_ota.limits.toml - specification limits of albion_ota
# ------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 50000

# Corners
[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

[timing]

# Main clock, 860.16 MHz in functional mode
[[timing.clock]]
name           = "clk_main"
modes          = ["func"]
period_ns      = 1.16257
uncertainty_ns = [0.008, 0.035]

# Main clock during scan shift
[[timing.clock]]
name           = "clk_main"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.035]

# Register clock
[[timing.clock]]
name           = "clk_reg"
modes          = ["func", "shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.035]

# Target bins from the fading-channel block
[[timing.port]]
name      = "tgt_*"
modes     = ["func"]
input_ns  = [0.0, 0.410]
output_ns = [0.0, 0.410]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

# Pilot bins
[[timing.port]]
name      = "plt_*"
modes     = ["func"]
input_ns  = [0.0, 0.580]
output_ns = [0.0, 0.580]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

# Probe samples to the IFFT
[[timing.port]]
name      = "ifft_*"
modes     = ["func"]
input_ns  = [0.0, 0.520]
output_ns = [0.0, 0.520]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

# Register port
[[timing.port]]
name      = "reg_*"
modes     = ["func"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

# Static drop per rail
[limits]
ir_drop_pct = 2.5

# Each SRAM taken at 3 mW
[power]
macro_mw.fakeram_256x128 = 3.0

# Signals up to M7, supplies on M8 and M9
[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# Target bin in to IFFT sample out
[[goal]]
figure = "bench_latency_cycles"
max    = 19

# Refresh of all 256 sub-bands with one lane
[[goal]]
figure = "bench_refresh_cycles"
max    = 131072

# Sustained rate of one sample per clock
[[goal]]
figure = "bench_stall_cycles"
max    = 0

# Outline at 53% starting utilization, bounding box of the L
[[goal]]
figure = "die_area_um2"
max    = 59900
