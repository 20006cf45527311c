# fde_slice_uw2: release 1.2 of fde_slice with a functional ECO, a second unique word chosen per
# configuration set. Same clock, modes, port budgets, cycle counts, memories and strip slot as fde_slice.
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
min = 23653                          # release 1.2's outline, 334.368 x 70.740 um, unchanged by the ECO
max = 23654
