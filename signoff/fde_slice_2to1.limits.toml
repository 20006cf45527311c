# fde_slice_2to1: the 2:1 outline of fde_slice for the compact modem top. Same function, clock, modes,
# ports, port budgets, cycle counts, memories and top grid as fde_slice; only the outline differs.
kind = "block"
kit = "asap7"
cells = 104000                       # ceiling, twice the planned 52,000

[limits]
ir_drop_pct = 3                      # static, per rail, block share

[routing]
top_layer = "M7"                     # M8 and M9 belong to the top grid
top_supply_layer = "M7"

[power]
macro_mw.fakeram7_256x32 = 1.0       # single-port allowance for IR
macro_mw.fakeregfile_128x64 = 1.6    # two-port allowance for IR

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909                    # 1.1 GHz at SS
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0                      # scan shift at 200 MHz
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = "s_*"
modes = ["func"]
input_ns = [0.0, 0.330]              # abutting front end
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.330]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "m_*"
modes = ["func"]
output_ns = [0.0, 0.360]             # abutting decoder
load_ff = 5

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[goal]]
figure = "bench_block_interval_cycles"
max = 512                            # one block per 512 cycles, sustained

[[goal]]
figure = "bench_latency_cycles"
max = 1700                           # last input symbol to first output

[[goal]]
figure = "die_area_um2"
min = 23327                          # the compact top's 2:1 slot, 216.000 x 108.000 um, exactly:
max = 23329                          # ten M8 pitches high, the strip's core area at 54% drawn 2:1
