# ----------------------------------------------------------------------------
# v0f.limits.toml : sign-off limits of the V0 decay finder
# ----------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 140000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram_256x128 = 3.0
fakeram_256x64  = 2.0
fakeram7_256x32 = 1.2

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "pclk"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "pclk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.027]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

[[timing.port]]
name      = "trk_*"
modes     = ["func"]
input_ns  = [0.0, 0.360]
output_ns = [0.0, 0.360]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 3.0

[[timing.port]]
name      = "res_*"
modes     = ["func"]
input_ns  = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10.0

[[timing.port]]
name      = "apb_*"
modes     = ["func"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10.0

[[timing.port]]
name      = "scan_in*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
driver    = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 5.0]
load_ff   = 10.0

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------

[[goal]]
figure = "bench_step_slot_use_pct"
min    = 95.0

# ----------------------------------------------------------------------------
# Outline, fixed at RTL freeze
# ----------------------------------------------------------------------------

# 53% of a 272.160 x 194.400 um core (1.4:1), with a 1.08 um margin to the
# die edge: 274.320 x 196.560 um (53,920.3 um2).
[[goal]]
figure = "die_area_um2"
min    = 53850
max    = 54000
