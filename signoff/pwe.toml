# ===========================================================================
# pwe.toml : sign-off configuration of the pwe level
# ===========================================================================

include = "signoff/pwe.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/pwe/synth/pwe.v"
def   = "build/pwe/final/pwe.def"
gds   = "build/pwe/final/pwe.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

# ---------------------------------------------------------------------------
# Port budgets beside the limits: divided-clock outputs, controls, shift mode
# ---------------------------------------------------------------------------

[[timing.port]]
name = "cfg_irq"
modes = ["func"]
output_ns = [0.0, 0.5674]       # 40% of clk_cfg
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "cfg_phase"
modes = ["func"]
output_ns = [0.0, 0.2837]       # 40% of clk_core
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_in*"               # chain starts, 40% of clk_core in functional mode
modes = ["func"]
input_ns = [0.0, 0.2837]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_out*"              # chain ends, 40% of clk_core in functional mode
modes = ["func"]
output_ns = [0.0, 0.2837]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"                      # clocks, resets and scan controls
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"                      # every port on clk_scan at 40% of its period
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4
