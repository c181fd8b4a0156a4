# Encaustic-DBF deblocking filter, flat block: limits from the specification
kind = "block"
kit = "asap7"
cells = 300000                 # twice the planned 150,000 cells (48,000 before the first synthesis); the ceiling is 1.5 times this

[limits]
ir_drop_pct = 3                # static drop per rail

[routing]
top_layer = "M7"               # M8 and M9 carry power only
top_supply_layer = "M9"

[power]
corner = "SS"                     # every target at SS, 0.63 V, 100 C: the drop is judged there
macro_mw.fakeram7_256x256 = 3.0   # line buffers, every cycle
macro_mw.fakeram_256x128 = 2.0    # working store and parameter line store, every cycle

# Main clock in functional mode: 1.05 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.952
uncertainty_ns = [0.008, 0.030]

# Same clock pin during scan shift: 200 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

# Sample and parameter streams: abutting neighbours
[[timing.port]]
name = "pix_in_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "par_in_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "pix_out_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# Register port: from the control hub across the die
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 0.520]
output_ns = [0.0, 0.520]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# Sustained throughput: one 64x64 CTU per 1,024 cycles in either format
[[goal]]
figure = "bench_ctu_cycles"
max = 1024

[[goal]]
figure = "bench_ctu_cycles_422"
max = 1024

# One chroma lane per pass busy in every cycle: 4:4:4 with every edge filtered
[[goal]]
figure = "bench_ctu_cycles_dense"
max = 1024

# Working store: worst bank access latency seen in the sustained workload
[[goal]]
figure = "bench_bank_latency"
max = 4

# Outline fixed at RTL freeze: 411.264 x 257.040 um, 1.6 to 1, cells at 50% of the free area
[[goal]]
figure = "die_area_um2"
min = 105711
max = 105712

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.5995
max = 1.6005
