# Lipari-CLCT top level lipari_clct: the specification's limits
kind = "block"
kit = "sky130hd"

# planned 14,000 cells of the top's own logic; ceiling at twice that
cells = 28000

[limits]
# 3% per rail shared between the levels: 2% in the top grid, 1% inside each partition
ir_drop_pct = 2.0

[routing]
top_layer = "met5"
top_supply_layer = "met5"

[power]
# the static drop assumes 4 mW for each SRAM
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 4.0

# clocks, functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 12.475
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 24.95
uncertainty_ns = [0.05, 0.35]

# clocks, scan shift at 20 MHz
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name = "reg_clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.35]

# south edge, link block
[[timing.port]]
name = "hits_i"
modes = ["func"]
input_ns = [0.0, 5.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "l1a_i"
modes = ["func"]
input_ns = [0.0, 5.6]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "bc0_i"
modes = ["func"]
input_ns = [0.0, 5.6]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "cand_o"
modes = ["func"]
output_ns = [0.0, 5.6]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "ro_*"
modes = ["func"]
output_ns = [0.0, 5.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# west edge, AXI4-Lite on reg_clk
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 11.2]
output_ns = [0.0, 11.2]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# throughput and trigger latency, from the testbench's sustained workload
[[goal]]
figure = "bench_cycles_per_frame"
max = 2

[[goal]]
figure = "bench_latency_cycles"
max = 18

# outline at RTL freeze: a 2:1 core stacked from the partition row, both SRAM
# rows and the bands, channels of at most 40 um (3,857.10 x 1,939.36 um die);
# at most 2% larger
[[goal]]
figure = "die_area_um2"
max = 7630000
