# ===========================================================================
# pwe.toml : sign-off configuration of the pwe level
# ===========================================================================

include = "signoff/pwe.limits.toml"
design  = "design.json"
patience = 3

# Release 1.2 goals for DRX capture at TT, 20% below release 1.1 (7.94 mW in all, 1.55 mW in standard cells),
# measured by the idle-power check (make idle-power)
[vars]
CAPTURE_BLOCK_MAX_MW = "6.35"
CAPTURE_CELLS_MAX_MW = "1.24"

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

# ---------------------------------------------------------------------------
# Scan, added after synthesis
# ---------------------------------------------------------------------------

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement; functional mode holds the shift enable low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another"

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from = ["u_capture.sample_toggle", "u_capture.rx_up", "u_clkctl.core_ready", "u_handoff.dmd_alive", "u_handoff.last_taken", "u_handoff.taken_gray", "u_handoff.write_gray"]
reason = "receive sample toggle and receive-side running flag; core isolation of the hand-off's clk_dmd side; Gray pointers and link state of the hand-off FIFO"

[[crossing]]
scheme = "reset"
from = ["rst_rx_n"]
to = ["u_clkctl.u_rst_rx.release_stage1", "u_clkctl.u_rst_rx.release_stage2"]
reason = "receive reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_dmd_n"]
to = ["u_clkctl.u_rst_dmd.release_stage1", "u_clkctl.u_rst_dmd.release_stage2", "u_clkctl.u_rst_dmd_port.release_stage1", "u_clkctl.u_rst_dmd_port.release_stage2"]
reason = "demodulator reset synchronizers, one for the clk_dmd logic and one for the ho_valid gate"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_clkctl.u_rst_core_request.sync_stage1"]
reason = "core reset request synchronizer; the core reset and the isolation of the clk_cfg side act only after it"

[[crossing]]
scheme = "reset"
from = ["rst_cfg_n"]
to = ["u_clkctl.u_rst_cfg.release_stage1", "u_clkctl.u_rst_cfg.release_stage2", "u_clkctl.u_rst_div.release_stage1", "u_clkctl.u_rst_div.release_stage2"]
reason = "configuration reset synchronizers, one on the ungated core clock for the phase flag and one on clk_cfg"

[[crossing]]
scheme = "reset"
from = ["u_clkctl.u_rst_core.release_stage2"]
to = ["u_handoff.u_core_reset_sync.release_stage1", "u_handoff.u_core_reset_sync.release_stage2"]
reason = "the core reset empties the clk_dmd side of the hand-off FIFO through its own synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_capture.sample_data", "u_capture.sample_last"]
reason = "sample register held for a whole clk_rx cycle; written into the ring only after the toggle synchronizer shows it"

[[crossing]]
scheme = "qualified"
from = ["u_handoff.fifo_data", "u_handoff.fifo_first", "u_handoff.fifo_last"]
reason = "FIFO words read on clk_dmd only behind the synchronized Gray write pointer"

[[crossing]]
scheme = "other"
from = ["u_handoff.ho_data*"]
to = ["scan_out"]
reason = "the last scan chain ends on a hand-off output flip-flop; scan_out carries no data in functional mode"

# ---------------------------------------------------------------------------
# Release goals
# ---------------------------------------------------------------------------

# workload power not above release 1.1's (106.54 mW, release run 38)
[[goal]]
figure = "power_mw"
max = 106.54
