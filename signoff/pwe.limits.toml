# Embroidery-PWE paging warm-up engine: limits from the specification
kind = "block"
kit = "asap7"
cells = 160000                  # ceiling: twice the planned size of about 80,000 cells

[limits]
ir_drop_pct = 3                 # static drop per rail

[routing]
top_layer = "M7"                # signal routing on M1 to M7

[power]
# ring macros are all taken as active, which bounds the case
macro_mw.fakeram_256x128 = 2.0
macro_mw.fakeram_256x64 = 1.2
macro_mw.fakeregfile_128x64 = 1.2
macro_mw.fakeregfile_64x64 = 1.2

# clocks; setup uncertainty 3% of each period, hold uncertainty 8 ps
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.70922             # 1.41 GHz
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 1.41844             # clk_core divided by two
uncertainty_ns = [0.008, 0.0426]

[[timing.clock]]
name = "clk_rx"
modes = ["func"]
period_ns = 32.5521             # 30.72 MHz
uncertainty_ns = [0.008, 0.9766]

[[timing.clock]]
name = "clk_dmd"
modes = ["func"]
period_ns = 1.01726             # 983.04 MHz
uncertainty_ns = [0.008, 0.0306]

[[timing.clock]]
name = "clk_scan"
modes = ["shift"]
period_ns = 10.0                # 100 MHz tester clock
uncertainty_ns = [0.008, 0.3]

# port budgets
[[timing.port]]
name = "rx_*"                   # samples in, clk_rx
modes = ["func"]
input_ns = [0.0, 16.3]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "ho_*"                   # hand-off data out and ready in, clk_dmd
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "axi_*"                  # AXI4-Lite, clk_cfg
modes = ["func"]
input_ns = [0.0, 0.780]
output_ns = [0.0, 0.780]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# warm-up latency from the last buffered sample to the last hand-off word
[[goal]]
figure = "bench_warmup_ns"
max = 35000

# outline at RTL freeze: 3:2 at 63% starting utilization of the one-lane netlist
[[goal]]
figure = "die_area_um2"
max = 77700
